===================================================================
make-4: ``make signoff`` from a clean checkout of 2a39df6
===================================================================

A clean checkout of commit 2a39df6 (the root-gate clock tree, the
re-stitch, port buffers fixed at their pins, the descriptor SRAM gap and
the new ECO stage), with an empty build folder and the locked limits beside
it, ran::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

at 8 threads. It stopped in the ECO stage, so sign-off and the own checks
did not run and nothing was recorded.

.. image:: make-4.png
   :width: 640

The layout above is the global-route database. Stage times (FLW-0090):
placement 269 s, tree 196 s, repair 453 s, global route 1,716 s, detailed
route 1,516 s.

Figures
=======

The flow's two-corner reports (placement and global-route wires, the lane
outputs timed as in make-2, where that session times them wrongly)::

   5_cts    setup WNS (SS)  -52.2 ps   hold WNS (FF)  -66.3 ps   8,055 hold buffers
   6_1_grt  setup WNS (SS)  -97.5 ps   -5,547.4 ps TNS
            hold WNS (SS)   +28.8 ps   hold WNS (FF)  -70.9 ps (link0_data[15])
            cells 65,567, 10,412 um2, utilization 54.9%, no overflow
   6_2_route                0 routing violations

The detailed route ended without a violation, the first run to do so. The
M4 marker at the descriptor SRAM pin of every earlier run is gone with the
0.048 um gap between the two descriptor SRAMs (plan section 4.2).

The worst setup endpoints at global route were the write data of log bank
6 (``wd_in[5]``, -97.5 ps, behind hold buffers), the capture gates' enables
(-52.7 ps, clock gates at the root) and compressor slice registers
(-45.3 ps). The hold buffers by endpoint class, from scripts/hold_buffers.tcl:

====================  ==========  ==============
Class                 5_cts       6_1_grt
====================  ==========  ==============
SI                    1,422       1,738
SRAM input            5,205       5,324
Input port            0           856
Functional            1,428       2,623
All                   8,055       10,541
====================  ==========  ==============

The project's clock-tree check on the tree-stage database (placement
wires): ``clk_core`` insertion 440.7 ps and skew 108.1 ps at SS, 336.4 ps
and 101.5 ps at FF; ``clk_tx`` insertion 501.6 ps at SS. The latest sink at
SS was the clock pin of ``u_desc_sram_0``.

The ECO stop
============

The ECO stage read the routed database, extracted it and started setup
repair, whose first move ended in::

   [INFO FLW-0111] before ECO at SS: setup WNS -123.3 ps, hold WNS -54.4 ps
   [INFO FLW-0111] before ECO at FF: setup WNS 137.5 ps, hold WNS -49.9 ps
   [INFO FLW-0111] before ECO: 422 slew and 0 capacitance violations
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 94 GRT-0703

The incremental global router, started ahead of the repair, rerouted each
net that the repair changed from the guides in the database and stopped on
a pin that no guide segment reached. A full global route ahead of the
incremental one (fresh guides for the placement as it stands) stopped in
the same move, so the cause is not stale guides alone. The ECO stage now
leaves the incremental router out. Changed nets are estimated from their
Steiner trees while repair runs, as the stage already intended, and one
full global route after the repair and legalization gives every net its
guide for the full detailed route that follows.

The ECO stage without the incremental router (5e8a30d) then ran on make-4's
routed database in a folder of its own, at 6 threads, with fill,
extraction and GDS after it::

   [INFO FLW-0111] before ECO at SS: setup WNS -123.3 ps, hold WNS -54.4 ps
   [INFO FLW-0111] before ECO: 422 slew and 0 capacitance violations
   [INFO FLW-0114] 0 routing violations after the ECO
   [INFO FLW-0117] no open nets after the ECO
   [INFO FLW-0119] cells swapped: 217 R to L, 0 R to SL, 17 L to SL, 134 put back for hold
   [INFO FLW-0111] after ECO at SS: setup WNS -25.6 ps, hold WNS -52.8 ps
   [INFO FLW-0111] after ECO: 55 slew and 0 capacitance violations

Part of sign-off (slack, clocks, electrical, routing, placement, macros,
grid, power, ir, corners, parasitics, structure) ran on that database.
Slack passed every item in both modes at every corner. Electrical kept 33
pins over the slew limit at SS (worst 1.193 ns, a NAND2x1 driving two
reset-bypass cells 250 um away). Clocks kept 38 pins over 60 ps at TT
(worst 158.5 ps) and one ``clk_tx`` port register 91.1 ps from the mean. The
bench, mutants, DRC, LVS and the own checks other than four-state were not
run on it.
