==========================================
release-1.3: the release run of the resets
==========================================

Commit 5abaa1b changes the RTL for the reset and crossing faults (plan
section 8): port outputs masked at once by their domain's reset, bus
crossings that hold each side until the other has taken a reset, SESSION
kept through ``presetn`` alone, no frame before the transmit configuration,
messages ignored until the core has its session, and the transmit and
return-lane resets taken into ``clk_core`` through plain synchronizers. A
clean checkout of 5abaa1b, with an empty build folder and the locked limits
beside it, on a new machine, ran at 8 threads::

   make final views

Its views were then committed (e39a2e6, whose message, like that of trial
late-leaf-1's commit, calls this run make-16, its name until it became the
release run) and the checkout moved to that commit, which differs from
5abaa1b in views/, the README, design.json and the testbench alone, so make
rebuilt nothing. On that build::

   signoff run signoff/nikau_cle.toml --record -j 10
   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --release --record -j 12"
   signoff run signoff/nikau_cle.toml --release -j 12 --out build/signoff/release

The first wrote runs/signoff.csv. In the second, sign-off stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so it ran the own checks alone; --release and
--record are not given together, as run release-1.0's record says. The
reports, the lane pin order, ``make idle-clock-loads`` and ``make
clock-stages`` ran from a second checkout of e39a2e6 on the same build.

.. image:: release-1.3.png
   :width: 640

Stage times (FLW-0090): synthesis about 60 s, placement 222 s, tree 252 s,
repair 379 s, global route 1,808 s, detailed route 1,584 s, ECO 2,501 s.

Flow figures
============

::

   4_place   setup WNS (SS) +0.8 ps, hold WNS (SS) +9.1 ps, 51,539 cells
   5_cts     setup WNS (SS) -99.0 ps, hold WNS (FF) -79.7 ps (flow's two-corner view)
   6_1_grt   setup WNS (SS) -78.6 ps (cap_valid to the capture gate enables), 0 overflow
   6_2_route 0 routing violations
   6_3_eco   clocks before repair: clk_core registers at 290.7 to 391.1 ps, clk_tx up to 504.6 ps at SS
             clocks after trim round 3: clk_core registers at 294.6 to 391.1 ps, clk_tx up to 354.1 ps
             122 delay cells removed from branches ending after 332.0 ps
             after ECO at SS: setup WNS -36.1 ps (lane outputs, flow's view), cap_valid enables -18.9 ps
             0 routing violations after the ECO, no open nets, 67,478 cells

Sign-off (signoff run --record)
===============================

SIGNOFF FAIL, 27 passed; failed: slack and clocks; not applicable: frozen,
antenna, levels, faults (planted only at a release) and record (19 figures
written, not compared)::

   PASS  lock, rebuilt (6 of 6 views equal to the rebuilt ones), size, structure,
         design, bench, equiv, coverage, crossings (10 of 10, the narrowed reset
         entries among them), placement, grid, gatesim, lvs, rtl, mutants, macros,
         power, parasitics, electrical, corners, drc, constrained, exceptions, sdc,
         ir, routing, goals
   FAIL  slack     setup/func/SS -21.8 ps, cap_valid to
                   u_capture.g_slice[1].g_two_words.u_first_gate.u_icg/ENA,
                   8 of 28,179 endpoints, -102.4 ps in all;
                   hold/func/FF and hold/shift/FF -1.8 ps,
                   u_log_manager.u_bank[10].hold_data[22] to its SRAM's wd_in[22]
   FAIL  clocks    port_skew/func/SS/clk_core 51.1 ps (at most 47.15), resend_count[4];
                   TT 47.8 ps and FF 49.4 ps (u_io_hold.first_into_empty);
                   slew/func/TT and slew/shift/TT 70.5 ps (at most 60) at
                   u_tx_fifo.rd_gray[0], 2 of 12,903 pins
   electrical      slew 310.1 ps at SS, 296.4 ps at FF (at most 320)
   ir              VDD 1.886 % (13.2 mV), VSS 1.497 % (10.5 mV)
   routing         0 of 70,548 signal nets open, 0 violations, 0 shorts
   mutants         96.7% of all and 100% of control mutants caught; one survivor,
                   the message counter's clock-gate enable

Figures: power 140.15 mW with the SRAMs (121.78 mW of it the SRAMs' stated
power), 51,781 synthesized and 67,527 placed cells, 10,604 um2 of cell area,
703,979 um of wire, 57,177 timed endpoints. The bench's last ack beat to
first released write ranged from 6.847 to 7.220 ns over its runs (15.373 ns
allowed); the link drained 1.0 flit per transmit cycle.

Release sign-off (signoff run --release)
========================================

SIGNOFF FAIL, 28 passed; failed: slack and clocks (as above) and faults;
not applicable: frozen, antenna, levels. The record check passed (21 of 21
figures equal to runs/signoff.csv)::

   ERROR faults  7 of 10 items passed
         error timing_model_lost_setup: the command fails without the fault:
               make: *** [scripts/checks.mk:84: check-timing_model] Error 1
         error clock_tree_slow_root: the command fails without the fault:
               make: *** [scripts/checks.mk:56: check-clock_tree] Error 1
         error idle_power_clock_load: the command fails without the fault:
               make: *** [scripts/checks.mk:72: check-idle_power] Error 1

The three faults cannot show their checks turning from pass to fail while
those checks fail on the clean build.

Own checks (make signoff)
=========================

::

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains shift, the longest has 481 flops
   FAIL clock_tree   SS: clk_core 296.5 to 386.8 ps, skew 90.4 ps (80), insertion 386.8 ps (350);
                     clk_tx 347.5 ps
   FAIL clock_tree   FF: clk_core 194.5 to 291.2 ps, skew 96.7 ps (80); clk_tx 221.9 ps
   PASS lane_spread  SS: 52.5 to 58.2 ps per lane; FF: 20.1 to 25.4 ps per lane
   FAIL idle_power   27.69% of full load (15% allowed): 5.083 mW idle, 18.355 mW full
   PASS slvt_share   3.99%
   PASS utilization  50.21%
   FAIL timing_model FF: 1 of 64 arcs off by more than 2.0 ps and 1%, io_out_data[0]
                     (clock to output, model 3.3 ps shorter); SS -3.1 ps, TT -2.9 ps

``make idle-clock-loads`` under the idle activity of the idle-power check::

   Ungated clock buffers at idle, by what lies below them
     clock     below                          buffers        mW
     clk_core  gates                               53     0.294
     clk_core  srams                              131     0.943
     clk_core  registers                          109     1.291
     clk_core  registers and srams                  1     0.023
     clk_core  gates and registers and srams        3     0.075
     clk_tx    registers                          176     0.611
     clk_tx    gates                               16     0.146
     clk_tx    gates and registers                  6     0.085
     clk_ack   registers                            8     0.052
     pclk      gates and registers                  4     0.005
     pclk      registers                           41     0.038
     total                                        548     3.563
   Ungated registers at idle: 1312 (clk_core 601), 1.176 mW

The figures before (release-1.2, the RTL before the mends) and after
(release-1.3) are listed below.

=================================  ===========  ===========  ===========
Figure                             Limit        release-1.2  release-1.3
=================================  ===========  ===========  ===========
Setup WNS at SS (sign-off)         0 ps min     +1.3 ps      -21.8 ps
Hold WNS at FF (sign-off)          0 ps min     +2.2 ps      -1.8 ps
clk_core port skew at SS           47.15 ps     27.2 ps      51.1 ps
Clock slew at TT                   60 ps        50.1 ps      70.5 ps
Data slew at SS                    320 ps       300.1 ps     310.1 ps
clk_core insertion at SS           350 ps       344.9 ps     386.8 ps
clk_core skew at SS, FF            80 ps        61.2, 58.6   90.4, 96.7
clk_tx insertion at SS             350 ps       334.9 ps     347.5 ps
Idle against full-load power       15%          26.85%       27.69%
IR drop, VDD                       2%           1.885%       1.886%
Power                                           139.99 mW    140.15 mW
Synthesized, placed cells                       52,110,      51,781,
                                                67,982       67,527
Cell area                                       10,646 um2   10,604 um2
Faults caught under --release                   8 of 10      7 of 10
=================================  ===========  ===========  ===========

Release 1.2 (3e25f93) had passed sign-off and every own check but idle
power. The RTL change moved placement, and the tree that the flow built on
it is what this run misses on.

Clock tree
==========

The ECO's trimming removed 122 delay cells and left the latest clk_core
registers at 380 to 391 ps at SS with no delay cell above them. They lie in
two subtrees. The free branch's third-level buffer
``clkbuf_3_4_0_clk_core_free_net`` stands at (238, 89) um and drives 14
leaf buffers that stand 29 to 64 um lower and up to 60 um to the side. One
of them, ``clkbuf_leaf_76_clk_core_free_net`` at (221, 25) um, feeds two
registers 45 um apart: ``u_log_manager.drain_end_sent``, the latest (386.8
ps in the check), and ``store_used[5]``. scripts/clock_stages.tcl on the
routed database (6_2_route.odb), with placement estimates, gives the leaf's
input wire 100.7 ps of its 475.3 ps path. On the final database, ``make
clock-stages`` gives that wire 54.4 ps and the leaf buffer 45.8 ps of the
386.8 ps path at SS. The gated branch ``clk_drive_net_58`` (the
``head_data`` registers) ends at 379.7 ps in the same way.

Trial late-leaf-1 (branch late-leaf, b7efef6, not merged) ran the ECO with
one step added after the trimming: a register still after 345 ps at SS
joins the nearest leaf net within 30 um, of the same clock and below the
same gate, whose registers end by 335 ps. It ran from this run's routed
database with make told not to remake the earlier stages::

   FLW-0150 u_log_manager.drain_end_sent$_SDFF_PN0_ at 391.1 ps: no earlier leaf within 30 um
   FLW-0150 store_used\[5\]$_SDFF_PN0_ at 387.1 ps: no earlier leaf within 30 um
   (19 more of the free subtree, down to 380.1 ps)
   FLW-0149 head_data\[159\]$_DFF_P_ at 379.7 ps moved from clknet_leaf_20_clk_drive_net_58
            to clknet_leaf_8_clk_drive_net_58, 9.2 um away, its registers by 321.4 ps
   FLW-0149 head_data\[129\]$_DFF_P_ at 379.7 ps moved from clknet_leaf_21_clk_drive_net_58
            to clknet_leaf_18_clk_drive_net_58, 8.2 um away, its registers by 323.1 ps
   (15 more of the head's data registers onto clknet_leaf_18)

Every leaf near the free subtree's registers ends late too, and the gated
branch's registers crowded onto one leaf, which would then slow it. The
trial was stopped in its ECO. The cause lies in the tree stage, which builds
the free subtree on placement estimates: its clustering, not the ECO, is
the next step.

Slack
=====

The setup miss is on ``cap_valid`` to eight of the capture clock-gate
enables. The gates take their clock at 116 ps, near the root, and the input
path passes two input-hold delay cells on the stem that it shares with the
enables (at SS)::

   0.7415  input external delay (0.420 ns after the port registers' clock)
   0.7663  input569/Y              BUFx12f_ASAP7_75t_SL
   0.7989  port_hold_815191/Y      HB2xp67_ASAP7_75t_SL
   0.8346  port_hold_101416197/Y   HB2xp67_ASAP7_75t_SL
   0.8663  _67418_/Y               AND2x6_ASAP7_75t_SL
   0.9969  u_capture.g_slice[1].g_two_words.u_first_gate.u_icg/ENA
   -0.0218 slack (VIOLATED)

At FF the hold that needs those two cells is that of ``capture_line_valid``
(+16.9 ps through them, 15.8 and 16.4 ps each), read with the final
database and its parasitics outside sign-off. The padding belongs on that
branch, not on the stem. The hold miss is on SRAM bank 10's write data
(``hold_data[22]`` to ``wd_in[22]``, -1.8 ps at FF), where hold has been
thin in every run. An ECO stage on the routed database that moves the
padding and slows that one path was not made: with the fill, views and a
new sign-off it would not have ended within this release's time.

Not done
========

- No ECO of the slack, clock and clock-tree misses (above, and
  signoff/pending).
- The timing-model arc of ``io_out_data[0]`` at FF was not traced.
- The ports over the port-skew limit and the two slow ``clk_tx`` clock pins
  were not traced in the tree.
