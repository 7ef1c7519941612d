==============================================================
eco-6: the ECO stage of 9324917 on the make-5 routed database
==============================================================

Commit 9324917 changed the ECO stage (flow/eco.tcl, flow/settings.tcl):

- clock repair on the extracted wires before the timing repair: weak clock
  cells (BUFx2 to BUFx4f) whose output slew exceeds 60 ps at SS take a
  BUFx12f; clock pins over 55 ps at SS and clock buffer inputs over 120 ps
  get a buffer beside each group of them, with repeaters at most 80 um apart
  from the driver (plan, section 5.3);
- repair_design with a 15% slew margin, and a second pass with the case
  analysis on ``scan_mode`` lifted;
- after the route: one flavour faster on the drivers of pins over their
  slew limit, and one flavour slower on the cells of register and SRAM
  paths under 2 ps of hold, each put back where it worsened the other
  check.

The flow files up to detailed route equal those of make-5, so the ECO ran on
a copy of make-5's routed database and of its earlier stages, followed by
fill, GDS, extraction, ``make views`` and ``make signoff`` (at 8 threads,
sign-off at 6 cores, with ``--record``). Its views were committed as
894c9cc, the commit of the release run.

.. image:: eco-6.png
   :width: 640

ECO log (FLW-0124, 0126, 0111, 0128, 0129, 0119)::

   clocks before repair: clk_core registers at 286.7 to 377.6 ps, clk_tx up to 454.1 ps at SS;
                         80 clock pins over 55 ps
   9 weak clock cells upsized; 43 buffers on 24 clock nets with slow pins
   clocks after repair:  clk_core registers at 279.0 to 349.1 ps, clk_tx up to 305.8 ps at SS;
                         1 clock pins over 55 ps
   after design repair: 0 slew and 0 capacitance violations
   0 routing violations after the ECO; 6_3_eco written after 1739 s
   after route: 21 slew violations; after swaps: 2
   slew swaps: 12 drivers faster, 0 put back for hold
   hold swap round 1: 107 endpoints under 2.0 ps, 82 cells slower, 0 put back for setup
   hold swap round 2: 35 endpoints under 2.0 ps, 1 cells slower
   cells swapped: 268 R to L, 1 R to SL, 18 L to SL, 83 L to R

Sign-off: SIGNOFF FAIL, 25 passed::

   FAIL  clocks      nothing fails under the pending row nikau_cle:clocks: remove the row
                     (port skew of clk_core 30.5 ps against 47.15; clock slew at TT 49.1 ps
                     against 60, on 0 of 12,893 pins)
   FAIL  faults      nothing fails under the two pending fault rows: without --release no
                     fault is planted
   OPEN  slack       setup/func/SS: -26.0 ps, cap_valid to u_capture.g_slice[2].u_gate.u_icg/ENA,
                     4 endpoints; hold/func/FF: -7.2 ps, u_lane1.stage_data[27] to link1_data[27],
                     23 endpoints (the same in shift mode)
   OPEN  electrical  2 pins over at every corner: _50519_/B2 and _51302_/B2, 327.8 ps at SS
   OPEN  rebuilt     the committed views were still those of 2a39df6 (replaced by 894c9cc)

Passed besides: lock, size, structure, bench, equiv, design, coverage,
crossings, grid, lvs, rtl, gatesim, placement, power (139.9 mW), macros,
parasitics, corners, ir (1.88%, 13.2 mV), drc, mutants, constrained,
exceptions, sdc, routing and goals.

Own checks::

   PASS four_state, scan_shift (28 chains, 481 flops at most), lane_spread
        (49.4 to 55.7 ps per lane, 77.1 ps lane to lane at SS), slvt_share (3.89%),
        utilization (50.11%)
   FAIL clock_tree   SS: clk_core skew 106.7 ps, insertion 395.3 ps; clk_tx insertion 325.8 ps
                     FF: clk_core skew 85.7 ps
   FAIL idle_power   27.32% (4.914 mW idle, 17.989 mW full)
   FAIL timing_model 12 of 64 arcs off by more than 2 ps and 1% at each corner

What it showed
==============

The clock repair closed the sign-off clocks check (slew at TT and clk_core
port skew) and brought clk_tx insertion from 452.4 to 325.8 ps, but the
routed clk_core tree came out later than the estimates had shown: 395.3 ps
against 349.1 ps estimated. The latest registers, the compressor stage
registers, sit behind two repeaters that the 120 ps buffer-input rule put
ahead of a far feed buffer (clock_repair_33 and 34, about 80 ps from
clkbuf_1_1_0_clk_drive_net_65 to clk_feed_4 where make-5 had 52 ps of wire).
The lane 1 hold misses follow a repeater put ahead of lane 1's clock buffer,
which delays the lane's output registers against their stage registers;
hold repair does not touch the lane paths. The setup miss is an input path
from ``cap_valid`` across about 100 um to a clock gate's enable. The two
slew pins are loads of a BUFx16f whose routed wire of about 115 um grew
past the 15% margin.

Trial eco-7 (commits 94e08e3 and c1f24b8) leaves the lane clock
buffers out of the repair, raises the buffer-input limit above every buffer
input of make-5 and the slew margin to 25%.
