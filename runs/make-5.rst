===================================================================
make-5: ``make signoff`` from a clean checkout, SRAM branches and ECO
===================================================================

A clean checkout with an empty build folder and the locked limits beside it
ran::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

at 8 threads. It started on commit 07229c1 (SRAM clock branches, delay
ahead of gates whose enable misses setup). Before the run reached the ECO
stage, the checkout was moved to 5e8a30d, whose only change to the flow,
sign-off configuration, RTL or bench is flow/eco.tcl (no incremental global
route during repair, see make-4). Every stage up to detailed route
therefore ran with files equal to those of 5e8a30d, and the ECO stage, fill,
sign-off and the own checks ran with 5e8a30d itself.

.. image:: make-5.png
   :width: 640

Stage times (FLW-0090): placement 199 s, tree 199 s, repair 349 s, global
route 1,360 s, detailed route 1,440 s, ECO 2,009 s; sign-off about 41
minutes at 6 cores.

Flow figures
============

::

   6_1_grt   setup WNS (SS) -77.7 ps, -5,646.9 ps TNS; hold WNS (SS) +28.1 ps
   6_2_route 0 routing violations
   6_3_eco   before: setup WNS (SS) -60.7 ps, 430 slew violations
             Vt swaps: 410 R to L, 4 R to SL, 23 L to SL, 132 put back for hold
             after:  setup WNS (SS) -26.1 ps (flow's two-corner view, lane
                     outputs among them), 67 slew violations
             0 routing violations after the ECO, no open nets
   6_final   64,638 cells, 10,361 um2

Hold buffers by endpoint class (scripts/hold_buffers.tcl), against make-4:

==============  ==========  ==========  ==========  ==========
Class           make-4      make-5      make-4      make-5
                5_cts       5_cts       6_1_grt     6_1_grt
==============  ==========  ==========  ==========  ==========
SI              1,422       1,392       1,738       1,712
SRAM input      5,205       2,895       5,324       3,056
Input port      0           0           856         670
Functional      1,428       1,334       2,623       2,674
All             8,055       5,621       10,541      8,112
==============  ==========  ==========  ==========  ==========

The final database holds 9,363 hold buffers (SI 1,852, SRAM input 3,494,
input port 1,243, functional 2,774) after the ECO's hold repair.

Sign-off
========

SIGNOFF FAIL with 24 checks passed, among them lock, structure, bench,
coverage, equiv, rtl, gatesim, crossings, drc, lvs, grid, ir (1.88%,
13.2 mV) and power (139.7 mW with macros)::

   FAIL  routing     nothing fails under the pending row nikau_cle:routing: remove the row
   OPEN  slack       hold/func/FF: -0.002267 ns, u_log_manager.u_bank[9].hold_data[36]
                     to u_bank[9].u_sram.u_ram/wd_in[36]; 5 of 28163 endpoints
                     (the same in shift mode); setup met in both modes at every corner
   OPEN  clocks      port_skew/func/SS/clk_core: 50.3 ps (at most 47.15),
                     u_capture.held_beats[3] at 344.6, mean 294.2; 14 of 1,323 port registers
                     slew/func/TT: 94.3 ps (at most 60), u_log_manager.u_bank[2].hold_data[19];
                     23 of 12,893 pins
   OPEN  electrical  slew/func/SS: 58 pins over; worst _78304_/B 0.918 ns (at most 0.32)

Routing and setup are met for the first time: no routing violation, and
setup slack +2.2 ps at SS. The routing row in signoff/pending is removed.
The remaining hold misses are SRAM write data of log bank 9, whose clock
branch was balanced to its writers' mean and leads some of them; they are
6.2 ps in all. The worst slew is a NAND2x1 at 60.5, 30.8 um that drives
two reset-bypass OA21 cells at the east edge, 250 um away; repair_design
in the ECO times nets on its own Steiner estimates, which put this net
under the limit.

Own checks (make -k checks on the final database with SPEF)::

   PASS four_state, scan_shift (28 chains, 481 flops at most), lane_spread,
        slvt_share (3.88%), utilization (50.11%)
   FAIL clock_tree  SS: clk_core skew 89.0 ps, insertion 375.0 ps, clk_tx insertion 452.4 ps
                    FF: clk_core skew 81.0 ps (insertion 277.6 ps, clk_tx 323.3 ps)
   FAIL idle_power  26.84% of full load (4.780 mW idle, 17.808 mW full)

Lane spread at SS is 50.1 to 53.4 ps per lane and 60.6 ps lane to lane
(make-2: 64.9 ps on lane 0), so the lane_spread row is removed.

==========================================  ===============  ===============
Figure                                      make-2           make-5
==========================================  ===============  ===============
Setup WNS at SS, sign-off                   -36.5 ps         +2.2 ps
Hold WNS at FF, sign-off                    -13.4 ps         -2.3 ps
Routing violations                          1                0
Clock pins over 60 ps at TT                 9                23
Slew pins over the limit at SS              354              58
clk_core skew, insertion at SS              104.0, 405.0     89.0, 375.0 ps
clk_tx insertion at SS                      447.9 ps         452.4 ps
Lane 0 spread at SS                         64.9 ps          50.1 ps
Idle against full-load cell power           39.45%           26.84%
Cells, final                                68,541           64,638
==========================================  ===============  ===============

Not run or not checked
======================

The ECO was also tried with repair_design given a 100 um wire limit and a
20% slew margin, on make-4's routed database. Its detailed route did not
finish in the time left, so that change is not in the flow and the slew
misses stand. The clock pins over 60 ps at TT (worst a leaf of
``clk_drive_net_43`` in the log bank 2 area) were not traced. The hand-off
views were not built from this database.
