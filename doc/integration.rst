=============================
Nikau-CLE integration notes
=============================

Nikau-CLE (level ``nikau_cle``) is hardened flat in ASAP7 as one block of
320.60 x 201.96 um with 18 SRAM macros. It takes dirty lines from the memory
hub on its west edge and posted writes on its north edge, and drives the four
backup-link lanes out of its east edge, where the return lane comes in. These
notes give what the chip integrator and the owners of the hub and of the PHY
need to place, connect and time it. The block is not signed off. Figures are
those of run make-5 (commit 5e8a30d, RTL of d7349ed) unless another run is
named. Release 1.0 (commit 894c9cc, run release-1.0) has the same RTL and
floorplan; its views are the ones in views/, and its own figures are in the
README's targets table and runs/release-1.0.rst: setup -26.0 ps at SS and
hold -7.2 ps at FF, clk_core insertion 395.3 ps and clk_tx insertion
325.8 ps at SS, 139.9 mW, IR drop 1.88%. The sections below were not yet
rewritten with them.

1 Hand-off views
================

1.1 Views
---------

The views below are written by the flow into the build folder
(``build/flow``) by ``make final`` and ``make views``.

==================  =================================  ===============================================
View                File                               Use and content
==================  =================================  ===============================================
Layout              ``6_final.gds``                    Chip stream-out. The standard cells are
                                                       instances of the kit's cell GDS, one file per
                                                       threshold voltage, to be merged with the chip.
                                                       The SRAMs have no layout in the kit and are
                                                       empty cells.
Routed database     ``6_final.odb``                    OpenROAD database after fill, supplies
                                                       connected
DEF                 ``6_final.def``                    The same placement and routing, written with
                                                       the database
Abstract            ``views/nikau_cle.lef``            Chip floorplan and routing, occupied layers
                                                       bloated to full obstructions
Timing models       ``views/nikau_cle_SS.lib``,        Chip timing at SS and FF, from the functional
                    ``views/nikau_cle_FF.lib``         constraints without their driving cells
Netlist             ``6_final.v``                      Chip netlist and gate-level simulation, with
                                                       taps and fillers as pinless instances and no
                                                       supply pins
Parasitics          ``6_final.spef``,                  Block-level timing with the netlist
                    ``views/nikau_cle_SS.spef``,
                    ``views/nikau_cle_FF.spef``
Constraints         ``views/nikau_cle_func.sdc``,      Functional and shift-mode constraints as the
                    ``views/nikau_cle_shift.sdc``      timer holds them after the clock trees
                                                       (propagated clocks, ``scan_en`` held as in
                                                       sign-off)
==================  =================================  ===============================================

1.2 Committed and built views
-----------------------------

No view is committed. Each is built from the committed RTL, constraints
(``constraints/func.sdc`` and ``constraints/shift.sdc``) and flow scripts.
The only committed hand-off item is the lane pin order table of section 6.2.

The views of ``make views`` were written once, on the database of run
make-1, and their timing summaries agreed with sign-off's (setup WNS
-32.5 ps at SS and 160.3 ps at FF). The layout, database, DEF, netlist and
SPEF were last built in run make-5. Three of the views asked for at
hand-off are missing or only partly there, as listed below.

- No TT timing model is written. The views script writes models for SS
  and FF only, so chip timing at TT has no model of this block.
- There is one extraction, made with the kit's only set of rules. The SS
  and FF SPEF files are copies of ``6_final.spef``.
- There is one netlist, and it holds the physical cells. A netlist without
  them would come from ``write_verilog -remove_cells`` on the final
  database, which the flow does not run.

2 Clocks
========

The four input clocks are asynchronous to each other, and every crossing
between them lies inside the block. The clocks are listed below, with the
setup uncertainty of the functional mode. Hold uncertainty is 8 ps on every
clock, and every clock runs at 200 MHz in shift mode.

=============  ===============================  ============================  ========  ==========
Clock          Source                           Pin                           Period    Setup unc.
=============  ===============================  ============================  ========  ==========
``clk_core``   Chip                             South, middle of the die      943 ps    28.3 ps
``clk_tx``     Chip                             East, between lanes 1 and 2   1.25 ns   37.5 ps
``clk_ack``    Forwarded by the backup with     East, in the return lane      2.5 ns    75 ps
               the return lane
``pclk``       Chip (APB clock)                 South, under the west strip   10 ns     300 ps
``linkN_clk``  ``clk_tx`` inverted, a           East, in the middle of        1.25 ns   37.5 ps
               generated clock for each lane    lane N
=============  ===============================  ============================  ========  ==========

Each lane clock leaves through a delay cell (HB3xp67) and an inverter on the
leaf of its lane's output registers, so its rising edge lies 625 ps after the
launching ``clk_tx`` edge, in the middle of the flit. The lane clocks run
whenever ``clk_tx`` runs, also when the link is idle.

The timing models are written from the propagated clock trees, with no
source latency, so the block's insertion is inside them. The project's
clock-tree check measured the insertion below in run make-5.

===============================  ==========  ==========  ===========
Insertion                        SS          FF          Limit
===============================  ==========  ==========  ===========
``clk_core``                     375.0 ps    277.6 ps    350 ps
``clk_tx``                       452.4 ps    323.3 ps    350 ps
===============================  ==========  ==========  ===========

Both clocks miss the limit at SS, and ``clk_core`` skew was 89.0 ps at SS
and 81.0 ps at FF against its limit of 80 ps.

3 Resets
========

The four resets are active low and may be asserted at any time, without a
clock. Each reaches only its own two-stage reset synchronizer, so the logic
leaves reset on the second rising edge of its clock after the pin rises. The
pins have no port budget. The functional constraints bound each pin to its
synchronizers by 943 ps and do not check hold. The effect of each reset
alone is given below.

==============  ============  ===================================================================
Reset           Clock         Effect of this reset alone
==============  ============  ===================================================================
``rst_core_n``  ``clk_core``  Resets the core, transmit and return-lane domains. The log, the
                              posted-write store and the open and draining epochs are lost, and
                              the lanes send idle flits. SESSION advances by one, and the capture
                              and posted-write ports stay not ready until the configuration has
                              arrived again (about four ``pclk`` cycles).
``rst_tx_n``    ``clk_tx``    The lanes send idle flits and the frame in progress is cut without
                              its CRC flit. After the reset the reader resends from the oldest
                              unacknowledged epoch. The hub's ports are not affected.
``rst_ack_n``   ``clk_ack``   A message in progress on the return lane is dropped. A lost
                              acknowledgement is recovered by the overdue resend.
``presetn``     ``pclk``      The registers return to their reset values, which keep the engine
                              running, and every counter reads zero afterwards.
==============  ============  ===================================================================

A core reset that overlaps an APB reset restarts the whole engine, and the
backup must then be reset with it, as at power-up. In shift mode the reset
synchronizers pass the pins through, and the tester must hold the resets
still while it shifts.

4 Modes and scan
================

4.1 Modes
---------

Two modes are constrained, as listed below. Capture with ``scan_mode`` high
and ``scan_en`` low is not a constrained mode, so it is not timed.

=========  =============  ===========  ===================================================
Mode       ``scan_mode``  ``scan_en``  Behaviour
=========  =============  ===========  ===================================================
func       0              0            Normal operation at the clock rates of section 2
shift      1              1            Every clock at 200 MHz, every clock gate enabled,
                                       reset synchronizers transparent, every scan flop
                                       takes its scan input
=========  =============  ===========  ===================================================

4.2 Scan ports and chains
-------------------------

The scan ports stand on the south edge, at the mouths of the south-row
macro channels. The 28 chains are assigned to clocks as below.

===========  ============  ===============================
Chains       Clock         Ports
===========  ============  ===============================
0 to 24      ``clk_core``  ``scan_in[24:0]``, ``scan_out[24:0]``
25           ``clk_tx``    ``scan_in[25]``, ``scan_out[25]``
26           ``clk_ack``   ``scan_in[26]``, ``scan_out[26]``
27           ``pclk``      ``scan_in[27]``, ``scan_out[27]``
===========  ============  ===============================

Every flop is an SDFH scan flop except the synchronizer and
reset-synchronizer flops, which are not scanned. A chain holds at most 500
flops (481 in the longest, run make-5). SDFH has only an inverted output,
so the shift data is inverted at every stage, and a chain of n flops returns
its input inverted n times. The flow writes the chain order, by chain and
position with each flop's clock net, to ``build/flow/reports/5_1_scan_order.txt``.

5 Port budgets
==============

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded by
10 fF, in the constraints and in sign-off. A chip driver that is weaker, or
a load that is heavier, must be timed at chip level. The external delays of
the functional mode are listed below. Ports of ``clk_core``, ``pclk`` and
the scan chains are timed against their clock at the mean arrival of the
block's port registers, the lanes against the clocks at the pins.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - Capture port and epoch close (``cap_*``)
     - ``clk_core``
     - 0 to 420 ps
     - 0 to 420 ps
   * - Posted writes (``io_in_*``, ``io_out_*``)
     - ``clk_core``
     - 0 to 380 ps
     - 0 to 380 ps
   * - APB and ``irq``
     - ``pclk``
     - 0 to 5,000 ps
     - 0 to 5,000 ps
   * - ``scan_en``, ``scan_mode``
     - ``clk_core``
     - 0 to 188.6 ps
     - none
   * - ``scan_in[n]``, ``scan_out[n]``
     - The chain's clock
     - 0 to 20% of its period
     - 0 to 20% of its period
   * - ``linkN_data``, ``linkN_frame``
     - ``linkN_clk`` at the pin
     - none
     - -430 to +430 ps
   * - ``ack_data``, ``ack_frame``
     - ``clk_ack`` at the pin
     - 300 to 1,100 ps
     - none

The lane output delay is the PHY's 430 ps of setup (+430 ps) and 430 ps of
hold (-430 ps) on the lane's own clock. In shift mode every other port has
0 to 1,000 ps against the 5 ns clocks, and the lanes and the return lane keep
their functional budgets.

6 Pins
======

6.1 Edges
---------

The pins are grouped by interface on the edges below. Pins on the east and
west edges are on M4, those on the north and south edges on M5.

=====  =======================================================================
Edge   Pins
=====  =======================================================================
West   Capture port (``cap_*``)
North  Posted writes (``io_*``), over the data SRAMs
East   Transmit lanes, ``clk_tx`` and the return lane with ``clk_ack``
South  APB and ``irq``, scan, ``clk_core``, ``pclk``, ``rst_core_n``,
       ``rst_tx_n``, ``rst_ack_n`` and ``presetn``
=====  =======================================================================

6.2 Lane pin order
------------------

The lanes leave at the east edge in PHY lane order, lane 0 southmost. Each
lane's 34 pins are contiguous, from south to north ``linkN_data[0]`` to
``linkN_data[15]``, ``linkN_clk``, ``linkN_frame`` and ``linkN_data[16]`` to
``linkN_data[31]``. ``clk_tx`` stands between lanes 1 and 2, and the return
lane north of lane 3. The return lane's pins are ordered by the pin placer
within their region, so their order can change between floorplans and must
be taken from the table of the released database.

The table below is generated by ``make lane-pin-order``, which fails when
the order or an edge departs from the plan, or when a lane port is missing
or unplaced. Pins are placed at floorplan and no later stage of the flow
places pins, but the table must be regenerated from the release database
before hand-off.

.. include:: generated/lane_pin_order.rst

7 Supplies and IR drop
======================

The block has two supply nets, VDD and VSS. Their pins are the M9 straps of
the upper mesh (1.6 um wide, 21.6 um pitch), which M7 and M8 join to the M5
and M6 mesh over the cells and to the macros' M4 supply pins. Sign-off feeds
each net over these pins.

The static IR limit is 2% of the supply on each rail, and the block takes
the whole of it. The figures below are those of the named runs.

=========  ===================  ====================================================
Run        Static drop          Note
=========  ===================  ====================================================
make-5     1.88% (13.2 mV)      Sign-off, at the power of the full-load window
make-2     1.89% (13.2 mV)      Sign-off, the flow before the clock tree revision
route-1    1.89% on VDD         The same figure before make-2's flow changes
route-2    2.16% (15.1 mV)      Withdrawn run, raised at an upsized clock feed buffer
=========  ===================  ====================================================

So only 0.12 points of the 2% are left for the chip's own grid, by the
figure of run make-5. The drop of the chip's grid up to the M9 pins adds to
the block's, and the integrator must share the 2% between the two levels.

8 Power
=======

Power was measured on the workload's full-load and idle windows, at the
typical corner. The figures below come from the named runs.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Figure
     - Value
     - Run
   * - Sign-off power, full-load window, final netlist with extracted parasitics, SRAMs included
     - 139.68 mW
     - make-5
   * - SRAM macros at full rate (4 mW for each 256x128, 2 mW for each 256x64)
     - 68 mW
     - the specification's figures
   * - Cell power, full load, SRAMs excluded
     - 17.808 mW
     - make-5, own check
   * - Cell power, idle, SRAMs excluded
     - 4.780 mW
     - make-5, own check
   * - Idle against full load
     - 26.84%
     - make-5, own check

The idle figure misses its target of 15% of full load (2.67 mW of
17.81 mW). It includes the clock gates of commit 5e69254 and the revised
clock tree. The trunk, the free branch and the SRAM clocks run at idle
(doc/generated/idle_power.rst gives the power by class and by unit).

9 Requirements on the hub and the PHY
=====================================

9.1 Hub and chip
----------------

The hub and the chip must provide the items below.

=========================  =====================================================================
Item                       Requirement
=========================  =====================================================================
Clocks                     ``clk_core`` at 1.06 GHz, ``clk_tx`` at 800 MHz and ``pclk`` at
                           100 MHz, with the chip tree balanced against the block's insertion
                           in the timing models
Capture port               Each line or close held on the port while valid is high and ready
                           low, within the budgets of section 5
Posted writes              The same handshake and budgets, and a write of one to four beats,
                           ended by ``io_in_last`` or by its fourth beat
APB                        An APB master on ``pclk`` within the budgets of section 5, and
                           ``irq`` taken as a level
Resets                     The four resets, active low; a core reset that overlaps an APB reset
                           needs the backup reset with it
Drivers and loads          Inputs driven at least as strongly as a BUFx4_ASAP7_75t_R, outputs
                           loaded by at most 10 fF, or the ports timed at chip level
Supply                     The chip's share of the 2% static drop (section 7)
=========================  =====================================================================

9.2 PHY
-------

The PHY must provide the items below.

=========================  =====================================================================
Item                       Requirement
=========================  =====================================================================
Lane capture               ``linkN_data`` and ``linkN_frame`` sampled on the rising edge of
                           ``linkN_clk``, with 430 ps of setup and 430 ps of hold at the
                           block's pins
Lane wiring                Each lane's 34 wires routed matched from the pins to the PHY, because
                           the constraints take the budget at the pins and allow no skew
                           between the wires outside the block. Lanes in PHY lane order as in
                           section 6.2
Return lane                ``ack_data[7:0]`` and ``ack_frame`` valid from 300 ps to 1,100 ps
                           after the rising edge of ``clk_ack`` at the block's pins, with
                           ``clk_ack`` at 400 MHz beside them
Idle link                  The lane clocks run whenever ``clk_tx`` runs, and idle flits
                           (0x3C3CC3C3 on every lane) fill the gaps between frames
=========================  =====================================================================

Inside the block the specification limits the pin spread of one lane to
60 ps and of all four lanes to 150 ps, at SS and FF. In run make-5 the
lanes spread 50.1 to 53.4 ps at SS and the four lanes 60.6 ps. At FF the
worst lane spread 23.4 ps and the four lanes 39.1 ps
(doc/generated/lane_skew.rst).
