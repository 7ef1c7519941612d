==============================================
release-1.4: the release run of the tree moves
==============================================

Commit f69c30a changes the ECO stage and the input padding that it shares
with the global-route stage (plan sections 3.2 and 5.3). A
tree buffer that drives three or more clock pins, the slowest over 100 ps
at SS on the route's extracted wires, moves to their mean place where it
stands more than 20 um from it. An input-hold cell of the earlier stages
that lies on an SS setup path under the ECO's 20 ps aim goes, and the ECO's
own input padding passes by pins with less than 40 ps of setup slack. The
RTL is that of 5abaa1b, release-1.3's.

The stages before the ECO read none of the new settings, and the one
changed procedure that they call, ``pad_input_hold``, keeps its former
choice when no setup room is given. The ECO therefore started from
release-1.3's routed database (a clean checkout of 5abaa1b with an empty
build folder), with make told not to remake the earlier stages::

   make -o build/flow/1_synth.v -o build/flow/2_floorplan.odb -o build/flow/3_pdn.odb \
        -o build/flow/4_place.odb -o build/flow/5_1_tree.odb -o build/flow/5_cts.odb \
        -o build/flow/6_1_grt.odb -o build/flow/6_2_route.odb final views

A clean checkout of f69c30a with an empty build folder then ran ``make
final views`` at 8 threads as far as the ECO, and was stopped there. Its
databases equal release-1.3's byte for byte (MD5 of 1_synth.v, 4_place.odb,
5_1_tree.odb, 5_cts.odb, 6_1_grt.odb and 6_2_route.odb), so the build of this
run is the one that the committed files give.

The first ECO run of this commit stopped with a segmentation fault in its
input padding, because a slack query searched again and freed the paths
that the padding was reading; ``pad_input_hold`` now reads every path's
pins first (the same commit), and the ECO ran again from the routed
database. Its views were committed (2ca15c3, whose message calls the run
trial relocate-1, its name until it became the release run), the pending
rows of slack and clocks were removed (02dea40), and on that build::

   signoff run signoff/nikau_cle.toml -j 7 --out build/signoff/trial
   make -k (the same -o options) checks CHECK_SCAN_ODB=build/flow/6_final.odb
   make -k (the same -o options) faults
   signoff run signoff/nikau_cle.toml --record -j 14
   signoff run signoff/nikau_cle.toml --release -j 14 --out build/signoff/release

The first run, before the pending rows were removed, failed slack and
clocks only on those rows ("nothing fails under the pending row") and
record on the setup figure. ``make reports REPORT_RUN=release-1.4``, ``make
idle-clock-loads`` and ``make clock-stages`` ran on the same build.

.. image:: release-1.4.png
   :width: 640

ECO stage time (FLW-0090): 2,356 s to its written database, 2,464 s with
the swaps.

Flow figures
============

::

   6_3_eco   clocks before repair: clk_core registers at 290.7 to 391.1 ps, clk_tx up to 504.6 ps at SS
             7 tree buffers moved to their loads (FLW-0149):
               clkbuf_3_0_0_clk_core_free_net 118.6 um, 12 loads, slowest 208.3 ps
               clkbuf_3_1_0_clk_core_free_net  88.8 um,  9 loads, slowest 135.4 ps
               clkbuf_3_4_0_clk_core_free_net  52.8 um, 14 loads, slowest 175.2 ps
               clkbuf_3_5_0_clk_drive_net_58   82.4 um, 12 loads, slowest 200.0 ps
               clkbuf_3_6_0_clk_drive_net_58   63.3 um,  7 loads, slowest 104.7 ps
               clkbuf_4_1__f_clk_drive_net_78  42.5 um, 12 loads, slowest 130.2 ps
               max_length4616                  28.6 um,  5 loads, slowest 191.2 ps
             clocks after trim round 2: clk_core registers at 282.0 to 344.3 ps, clk_tx up to 336.5 ps
             118 delay cells removed from branches ending after 332.0 ps
             port_hold_61412347 removed from an SS setup path under 20 ps
             993 delay cells on input paths, 0 input paths still missing hold
             0 routing violations after the ECO, no open nets
             after ECO at SS: setup WNS -35.0 ps (lane outputs, the flow's two-corner view)

The clock figures of the ECO are timed on placement estimates for what it
moved, as for its own clock repair buffers. After its trimming the ECO read
``clk_core`` at 282.0 to 344.3 ps at SS, and the route ended it at 279.8 to
370.0 ps (own checks, below).

Sign-off (signoff run --record)
===============================

SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults
(planted only at a release) and record (19 figures written, not
compared)::

   PASS  lock, rebuilt (6 of 6 views), size, structure, design, bench (18 of 18),
         coverage, equiv, crossings (10 of 10), lvs, rtl, gatesim, placement, grid,
         power, macros, electrical, parasitics, corners, slack (42 of 42), mutants,
         drc, exceptions, clocks (28 of 28), constrained, sdc, ir, routing, goals
   slack      setup/func/SS +0.9 ps, u_tx_fifo.rd_addr[0] to u_framer.crc[10];
              hold/func/FF and hold/shift/FF +1.5 ps,
              u_log_manager.u_bank[5].hold_data[2] to u_log_manager.stage3_bank[5] (SI);
              cap_valid to the capture gate enables +127.8 ps at TT, +188.1 ps at FF
   clocks     clk_core port skew 41.8 ps at SS, 40.9 ps at TT and FF (at most 47.15),
              u_commit.beat_select[0]; clock slew 49.1 ps at TT (at most 60)
   electrical data slew 286.5 ps at SS, 270.4 ps at FF (at most 320)
   ir         VDD 1.886 % (13.2 mV), VSS 1.495 % (10.5 mV)
   routing    0 of 70,612 signal nets open, 0 violations, 0 shorts
   mutants    one survivor, the message counter's clock-gate enable

Figures: power 139.99 mW with the SRAMs (121.78 mW of it the SRAMs' stated
power), 51,781 synthesized and 67,591 placed cells, 10,610 um2 of cell area,
701,789 um of wire, 57,177 timed endpoints. The bench's last ack beat to
first released write ranged from 6.847 to 7.220 ns over its runs (15.373 ns
allowed); the link drained 1.0 flit per transmit cycle.

Release sign-off (signoff run --release)
========================================

SIGNOFF FAIL, 30 passed; failed: faults; not applicable: frozen, antenna,
levels. The record check passed (21 of 21 figures equal to
runs/signoff.csv)::

   ERROR faults  7 of 10 items passed
         error timing_model_lost_setup: the command fails without the fault:
               make: *** [scripts/checks.mk:84: check-timing_model] Error 1
         error clock_tree_slow_root: the command fails without the fault:
               make: *** [scripts/checks.mk:56: check-clock_tree] Error 1
         error idle_power_clock_load: the command fails without the fault:
               make: *** [scripts/checks.mk:72: check-idle_power] Error 1

The three faults cannot show their checks turning from pass to fail while
those checks fail on the clean build. Every other check passed as under
``--record``.

Own checks
==========

::

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains shift, the longest has 481 flops
   FAIL clock_tree   SS: clk_core 279.8 to 370.0 ps, skew 90.3 ps (80), insertion 370.0 ps (350);
                     clk_tx 352.6 ps (350)
   FAIL clock_tree   FF: clk_core 192.3 to 273.8 ps, skew 81.5 ps (80); clk_tx 229.3 ps
   PASS lane_spread  SS: 52.0 to 58.3 ps per lane, 78.3 ps over all four;
                     FF: 19.4 to 25.6 ps per lane, 47.3 ps over all four
   FAIL idle_power   27.23% of full load (15% allowed): 4.954 mW idle, 18.193 mW full
   PASS slvt_share   3.84%
   PASS utilization  50.21%
   FAIL timing_model FF: 1 of 64 arcs off by more than 2.0 ps and 1%, io_out_strb[15]
                     (clock to output, model 304.3 ps, block 307.6 ps); SS -2.9 ps, TT -2.8 ps

``make faults`` on this build rejected each of its ten spoiled inputs as
expected, the clock-tree, timing-model and idle-power cases among them.

``make idle-clock-loads`` under the idle activity of the idle-power check::

   Ungated clock buffers at idle, by what lies below them
     clock     below                          buffers        mW
     clk_core  gates                               50     0.287
     clk_core  srams                              131     0.938
     clk_core  registers                          107     1.153
     clk_core  registers and srams                  1     0.023
     clk_core  gates and registers and srams        3     0.073
     clk_tx    registers                          182     0.638
     clk_tx    gates                               16     0.147
     clk_tx    gates and registers                  6     0.085
     clk_ack   registers                            8     0.053
     pclk      gates and registers                  4     0.005
     pclk      registers                           41     0.038
     total                                        549     3.441
   Ungated registers at idle: 1312 (clk_core 601), 1.176 mW

The figures before (release-1.3) and after (release-1.4) are listed below.

=================================  ===========  ===========  ===========
Figure                             Limit        release-1.3  release-1.4
=================================  ===========  ===========  ===========
Setup WNS at SS (sign-off)         0 ps min     -21.8 ps     +0.9 ps
Hold WNS at FF (sign-off)          0 ps min     -1.8 ps      +1.5 ps
clk_core port skew at SS           47.15 ps     51.1 ps      41.8 ps
Clock slew at TT                   60 ps        70.5 ps      49.1 ps
Data slew at SS                    320 ps       310.1 ps     286.5 ps
clk_core insertion at SS           350 ps       386.8 ps     370.0 ps
clk_core skew at SS, FF            80 ps        90.4, 96.7   90.3, 81.5
clk_tx insertion at SS             350 ps       347.5 ps     352.6 ps
Timing model, worst arc at FF      2 ps or 1%   3.3 ps       3.3 ps
Idle against full-load power       15%          27.69%       27.23%
IR drop, VDD                       2%           1.886%       1.886%
Power                                           140.15 mW    139.99 mW
Placed cells                                    67,527       67,591
Cell area                                       10,604 um2   10,610 um2
=================================  ===========  ===========  ===========

Clock tree
==========

The moves took the free subtree's leaf inputs from 140 to 208 ps of slew
to 45 to 60 ps at SS and its latest registers from 386.8 to 370.0 ps, and
the gated branch ``clk_drive_net_58`` is no longer among the latest. ``make
clock-stages`` gives the latest path at SS (cell names shortened)::

   BUFx16f  clkbuf_0_clk_core                wire   6.5  cell 20.4  out at  26.6
   BUFx16f  clk_feed_14                      wire  27.9  cell 21.9  out at  54.9
   BUFx16f  clkbuf_3_6__f_clk_core           wire   4.9  cell 34.9  out at 117.7
   BUFx12f  clk_core_free                    wire  15.9  cell 25.9  out at 148.4
   BUFx16f  clkbuf_0_clk_core_free_net       wire  15.9  cell 29.6  out at 193.9
   BUFx12f  clkbuf_1_1_0_clk_core_free_net   wire   5.5  cell 23.7  out at 233.5
   BUFx12f  clkbuf_2_2_0_clk_core_free_net   wire  25.2  cell 20.4  out at 259.5
   BUFx12f  clkbuf_3_4_0_clk_core_free_net   wire  20.6  cell 31.9  out at 316.6
   BUFx8    clkbuf_leaf_77_clk_core_free_net wire   0.1  cell 32.7  out at 369.9
   total 370.0 ps (u_log_manager.stage3_bank[4]): wire 128.7, cell 241.3

The free subtree is nine buffers deep. The moved ``clkbuf_3_4_0`` takes its
input over 100 um from ``clkbuf_2_2_0`` (79 ps of slew, 31.9 ps in the
cell), and one of its 14 leaves, ``clkbuf_leaf_77``, stands 72 um from it.
``clkbuf_3_5_0_clk_core_free_net`` was not moved (its slowest load read
under 100 ps on the route's wires) and its leaves 43 and 44 stand 72 um
above it (360.7 ps). Every ``clk_core`` register also pays the root feed
``clk_feed_14``, which stands 45 um short of the eight BUFx16f that it
drives (27.9 ps of wire, and 89 ps of slew at them). The latest ``clk_tx``
register, ``u_framer.side_session[1]`` at 352.6 ps, lies behind 35.7 ps of
port wire to the repair buffer ``wire4614`` 85 um from the pin, and
``clkbuf_0_clk_tx`` stands 39 um west of both its loads.

Trial relocate-2 (branch relocate-2, cdc49ea, not merged) ran the ECO with
a slew limit of 80 ps, two loads, and a second rule that moves a buffer
which is its driver's one load halfway between driver and loads, from the
same routed database. It moved 17
buffers, among them the root feed and two gate drivers (``clk_drive_65``
and ``clk_drive_66``, whose gate stands behind a delay cell, so the rule
that keeps gate drivers did not see them). On placement estimates the
``clk_core`` registers then read 218.5 to 337.5 ps, a 119 ps spread that
the trimming cannot narrow, since it only removes delay, and the run was
stopped before its repair. What is left of the clock tree lies in the tree
stage's build of the free subtree (plan section 5.1), not in the ECO.

Timing model
============

The posted-write outputs have their pins on the north edge, above the row
of data SRAMs. ``io_out_strb[15]`` stands at x = 188.6 um over
``u_io_hold.u_data_sram_1``, so the ECO's output pin buffer ``port_out_129``
stands in the channel below the row, 19 um below and 7 um beside the pin,
and the port's net keeps about 25 um of wire over the SRAM. A timing model
carries that wire only as the pin's capacitance, and at FF the model's arc
is 3.3 ps short of the block's. ``io_out_data[0]``, release-1.3's miss, has
its buffer 17 um below its pin and is 1.8 ps short. The pin placement of
the floorplan (plan section 4.3) was not changed.
