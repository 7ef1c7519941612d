===================================================================
route-2: clock edges, scan_mode buffers and input-port hold (e22d7b1)
===================================================================

The back half was run again, stage by stage with the scripts of e22d7b1,
from the placed database of make-1 (RTL of e22fec9), to answer route-1's
sign-off misses:

- clock slew: every clock driver whose slowest sink edge at SS exceeded
  70 ps on placement wires took the next size up, before and after the
  groups were balanced, and the tap and feed buffers of the balancing
  chains were made one size larger (3e50365);
- ``scan_mode``: a port buffer and one buffer for each group of 16 loads,
  since repair skips a port under case analysis (3e50365);
- input-port hold: at global route, each input path that missed hold by
  the 8 ps margin at either corner took one HB2xp67 a round after its port
  buffer (e22d7b1).

The flow ran at 8 threads, and sign-off with ``--record`` at 6 cores in the
project's checkout, where the locked limits were compared (``lock`` passed).

.. image:: route-2.png
   :width: 640

A first global route put the input-hold cells at the register pins. Its
report showed why that is wrong: the capture register's D pin is also
reached from ``capture_line_valid`` through eleven buffer stages, and two
hold cells there cost that path 120 ps::

   capture_line_valid$_SDFF_PN0_ -> capture_line[28]$_DFF_P_/D
   ... input_hold_36413114/Y (HB2xp67)  58.2   input_hold_122513975/Y (HB2xp67)  59.7
   slack -59.8 (VIOLATED)

It was stopped, and the cells now stand after the port buffer, where only
the port's paths pass (e22d7b1).

Stage figures from the flow's two-corner reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS, ps
     - Hold WNS SS, ps
     - Hold WNS FF, ps
     - Cells
   * - 5_cts, after repair
     - -41.0
     - +11.1
     - -71.5 (lane outputs)
     - 63,244
   * - 6_1_grt, after repair and 1,439 input-hold cells
     - -49.9 (lane outputs; -46.4 in the compressor)
     - +20.9
     - -72.3 (lane outputs)
     - 67,269
   * - 6_final, extracted
     - -45.2
     - -7.8
     - -60.8
     - 67,269

The tree stage sized up 81 clock drivers (48, 30 and 3 in its three
rounds); the free leaves ended at 292.1 ps and the groups from 315.9 to
380.9 ps at SS on placement wires.

Sign-off ended in SIGNOFF FAIL with 22 checks passed (route-1: 24)::

   FAIL  structure  undriven: scan_mode_port_buffer.A; drivers: scan_mode (nets with drivers that can fight)
   FAIL  ir         drop/VDD: 2.1607 % (at most 2), 15.1 mV at clk_feed_104 (85.428, 68.31)
   FAIL  record     nothing fails under the pending row nikau_cle:record: remove the row
   OPEN  routing    rules/Metal_Spacing/M4: 1, u_io_hold.u_desc_sram_0.u_ram and u_io_hold.strb_read[0]
                    at 259.932 44.184 um (the same marker as route-1)
   OPEN  slack      setup/func/SS: -0.045214 ns, u_log_manager.g_rotation[6].line_select[4] to
                    u_log_manager.u_bank[6].u_sram.u_ram/wd_in[108]; 32 of 28165 endpoints
                    hold/func/SS: -0.007817 ns, u_io_hold.complete[7] to u_tx_fifo.entry[1269]/SI; 2 endpoints
                    hold/func/FF: -0.022497 ns, u_compressor.addr_at[60] to slice_delta[75]/SI; 336 endpoints
   OPEN  clocks     slew/func/TT: 198.57 ps (at most 60), slice_epoch[2]$_DFF_P_/CLK; 20 of 12893 pins
   OPEN  electrical slew/func/SS: 465 pins over; worst scan_mode_group_3/A 0.6727 ns (at most 0.32)

What it showed:

- Input-port hold is answered: no input port is among the hold misses
  (route-1: 298 endpoints at SS, 725 at FF, all from inputs).
- The ``scan_mode`` buffers broke the netlist's structure. The port was
  moved to a new net, and the written netlist gives a port's name to the
  net of that name, which the buffer drove: two drivers on one net, and the
  port buffer's input undriven. The group buffers also shared one net
  across the die, whose edges reached 0.67 ns. Fixed in 821102e: the port
  keeps its net, and the loads hang on a tree split by halves.
- The clock edge sizing did not cure the slow clock edges. The 20 flops
  hang on one leaf of the tree builder, whose buffer at x = 61 um also drives
  flops at x = 183 to 189 um; placement wires hid that. The sizing also
  raised the static drop to 2.16% at an upsized feed buffer, and the
  balance it left gave 22 ps hold misses at FF between gated compressor
  groups (75 ps of skew at FF: the capture branch runs from a BUFx16f tap
  over a long wire to its gate). Withdrawn in a90ada8, which instead feeds
  sinks more than 60 um from their leaf buffer from a buffer of their own.
- Setup on the SRAM write paths is 13 ps worse than route-1's.

The recorded figures (runs/signoff.csv of this run, not committed, since
make-2 supersedes it): 10,613 um2 of cells, 677,270 um of wire, 143.24 mW,
setup -45.2 ps, hold -22.5 ps.

The project's own checks on the same database (run by ``make -k checks``
with the flow's databases marked old, since a first ``make checks`` had
started to rebuild the flow from the newer scripts and was stopped)::

   PASS four_state: 1642 samples, every control output known
   PASS scan_shift: 28 chains shift, the longest has 481 flops
   FAIL clock_tree: at SS: clk_core skew 135.6 ps above 80, clk_core insertion 405.6 ps above 350,
                    clk_tx insertion 401.1 ps above 350
   FAIL clock_tree: at FF: clk_core skew 112.7 ps above 80
   PASS lane_spread: at SS 54.5 ps worst lane, 86.6 ps lane to lane; at FF 33.2 and 88.8 ps
   FAIL idle_power: verilator failed (Assigning to input/const variable: 'scan_mode')
   PASS slvt_share: 3.83% of the cells are SLVT, at most 32%
   PASS utilization: 50.17% is within 52% +/- 2 points

The idle-power check could not simulate this netlist for the same
``scan_mode`` naming fault that failed the structure check, so it has no
figure for route-2. Skew at FF rose from 84.3 to 112.7 ps against route-1,
from the same drifted balance as the FF hold misses.
