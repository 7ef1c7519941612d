=============================
Nikau-CLE integration notes
=============================

Nikau-CLE (level ``nikau_cle``) is hardened flat in ASAP7 as one block of
320.17 x 201.69 um with 18 SRAM macros. It takes dirty lines from the memory
hub on its west edge and posted writes on its north edge, and drives the four
backup-link lanes out of its east edge, where the return lane comes in.
The measured figures in these notes are those of run release-1.4, the
release run of the RTL of commit 5abaa1b with the flow of commit f69c30a,
whose hand-off views are committed as 2ca15c3. Its stages up to the routed
database are those of run release-1.3, the earlier release run of the same
RTL. A figure that release-1.4 did not measure is that of run release-1.3
or run release-1.2 (commit 3e25f93) and is named as such.

The block passes sign-off (``signoff run``) on run release-1.4, with 29
checks passed and frozen, antenna, levels, faults and record not
applicable. Setup is met by 0.9 ps at SS, from ``u_tx_fifo.rd_addr[0]`` to
``u_framer.crc[10]``, and hold by 1.5 ps at FF, from
``u_log_manager.u_bank[5].hold_data[2]`` to the scan input of
``u_log_manager.stage3_bank[5]``. The paths from ``cap_valid`` to the
enables of the capture clock gates meet setup at every corner. The worst
data slew is 286.5 ps at SS and 270.4 ps at FF, against a limit of 320 ps.
Three of the project's checks miss the specification: the clock tree
(section 2), the timing model (section 1.3) and idle power (section 8). Run
release-1.2 met every one of these limits but idle power, with setup met by
1.3 ps and hold by 2.2 ps. The misses are open in signoff/pending.

1 Hand-off views
================

1.1 Views
---------

The views are written by ``make views`` into ``build/flow/views/`` from the
final database (``6_final.odb``) and its extraction (``6_final.spef``), in
one OpenROAD session for each mode and one for each corner. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Use and content
   * - Layout
     - ``nikau_cle.gds``
     - Chip stream-out, linked to the flow's final GDS. The standard-cell
       layouts are copied in from the kit's cell GDS, one file per threshold
       voltage. The SRAMs have no layout in the kit and are empty cells.
   * - Routed database
     - ``nikau_cle.odb``
     - OpenROAD database after fill, supplies connected
   * - DEF
     - ``nikau_cle.def``
     - The same placement and routing, written with the database
   * - Abstract
     - ``nikau_cle.lef``
     - Chip floorplan and routing, occupied layers bloated to full
       obstructions
   * - Timing models
     - ``nikau_cle_SS.lib``, ``nikau_cle_TT.lib``, ``nikau_cle_FF.lib``
     - Chip timing at SS, TT and FF (section 1.3)
   * - Netlist
     - ``nikau_cle.v``
     - Chip netlist and gate-level simulation. The physical cells (taps and
       fillers) are left out, and the netlist has no supply pins.
   * - Physical netlist
     - ``nikau_cle_physical.v``
     - Chip-level physical verification. All placed instances are included,
       with 10,170 taps and 803,188 fillers in run release-1.3, and the netlist
       connects the supply pins of the instances and of the block.
   * - Parasitics
     - ``nikau_cle_SS.spef``, ``nikau_cle_TT.spef``, ``nikau_cle_FF.spef``
     - Block-level timing with the netlist
   * - Constraints
     - ``nikau_cle_func.sdc``, ``nikau_cle_shift.sdc``
     - Functional and shift-mode constraints as the timer holds them after
       the clock trees (propagated clocks, ``scan_mode`` and ``scan_en`` held
       at the mode's values, port drivers and loads as in sign-off)

The three SPEF files are copies of ``6_final.spef``, the one extraction,
because the kit has only one set of extraction rules. The constraints of
each mode are written with all three corners loaded, so that the reference
register of each port is the one nearest the mean clock arrival at all three
corners (section 5).

1.2 Committed and built views
-----------------------------

The abstract, the three timing models and the two constraint files are
committed under ``views/``. Each begins with a line that names
``flow/views.tcl`` as its source, and that line does not change from run to
run. Sign-off's rebuilt check compares each committed view with the one that
``make views`` builds from the final database, and ``make views-update``
copies the built views into ``views/``. In run release-1.4 sign-off's rebuilt
check found each of the six committed views equal to the view built there.

The layout, database, DEF, both netlists and the parasitics are not
committed. They are built from the committed RTL, constraints
(``constraints/func.sdc`` and ``constraints/shift.sdc``) and flow scripts.
The lane pin order table of section 6.2 is committed as well.

1.3 Timing models
-----------------

Each corner's model is written by ``write_timing_model`` in an OpenROAD
session of its own, because with two corners loaded the fast model took the
slow clock-to-output delays. The models are written from the functional
constraints without their port drivers (845 ``set_driving_cell`` commands in
run release-1.3), which ``write_timing_model`` would count into each arc. The
definitions of the forwarded lane clocks are left out as well. The lane
outputs are timed against ``clk_tx`` instead, and each ``linkN_clk`` pin has
one combinational arc from ``clk_tx``, negative unate through the forwarding
inverter. At chip level the lane clocks can be defined again on these pins,
as generated clocks of ``clk_tx``, inverted, as the functional constraints
define them.

The extraction is read again before each model is written, so the output
arcs are tables over load and hold none of the 10 fF of the constraints.
Source latency is set to zero, and the block's clock insertion is held in
the models as a clock-tree path arc on each clock pin. The models hold no
external delays, no clock uncertainty and no derates.

The project's timing-model check compares each model with the block's timing
at its corner on 64 arcs. They are 26 input setup arcs and 30
clock-to-output arcs, sampled from the single-bit ports and the lowest and
highest bit of each bus, and the rising and falling arcs of the four lane
clocks. The block's timing is measured as ``write_timing_model`` measures
its arcs, once without derates and once with sign-off's. Each arc must lie
within 2 ps or 1% of the figure without derates, whichever is larger. In run
release-1.4 every arc at SS and TT is within it, but at FF the clock to
output of ``io_out_strb[15]`` is not. Its model is 304.3 ps against the
block's 307.6 ps, 3.3 ps shorter where 3.08 ps (1%) is allowed, so the
timing-model check fails. In run release-1.2 all 64 arcs at each of the
three corners were within it. The largest difference of model from block in
each class, and the range of the difference against sign-off's derated
timing over all 64 arcs, are listed below.

======  ============  =============================  ==========  ============================
Corner  Input setup   Clock to output                Lane clock  Model against derated block
======  ============  =============================  ==========  ============================
SS      under 0.1 ps  -2.9 ps (``io_out_strb[15]``)  -0.6 ps     8.1 to 42.4 ps shorter
TT      under 0.1 ps  -2.8 ps (``io_out_strb[15]``)  -0.6 ps     6.3 to 30.8 ps shorter
FF      under 0.1 ps  -3.3 ps (``io_out_strb[15]``)  -0.6 ps     5.2 to 26.4 ps shorter
======  ============  =============================  ==========  ============================

The miss on ``io_out_strb[15]`` comes from its pin placement. The pin
stands on the north edge at x = 188.6 um, over ``u_io_hold.u_data_sram_1``
in the row of data SRAMs, so its output buffer (``port_out_129``) is placed
in the channel below the row, 19 um below and 7 um beside the pin. About
25 um of the port's net runs over the SRAM, and a timing model carries that
wire only as the pin's capacitance.

Sign-off derates cell and net delays by 1.05 late and 0.95 early, and SRAM
cell delays by 1.10 and 0.90. The models hold none of these derates, and
each sampled model arc is shorter than the block's derated figure.
Chip-level timing with the models must therefore derate the block to match
sign-off. The check does not compare the hold arcs.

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

The block's insertion is inside the timing models (section 1.3). The
project's clock-tree check measured the insertion and skew below in run
release-1.4, from the late arrival of the rising edge at the register and SRAM
clock pins. The limits are the specification's.

=============  =========  ==========  ==========  ======
Clock          Figure     SS          FF          Limit
=============  =========  ==========  ==========  ======
``clk_core``   Insertion  370.0 ps    273.8 ps    350 ps
``clk_core``   Skew       90.3 ps     81.5 ps     80 ps
``clk_tx``     Insertion  352.6 ps    229.3 ps    350 ps
=============  =========  ==========  ==========  ======

``clk_core`` misses its skew limit at both corners, by 10.3 ps at SS and
1.5 ps at FF, and its insertion limit at SS by 20.0 ps. ``clk_tx`` misses
its insertion limit at SS by 2.6 ps, so the clock-tree check fails. Run
release-1.2 met every limit of the table, with 61.2 ps of skew and 344.9 ps
of insertion at SS. The check runs at SS and FF only, and no TT figure was
measured.

Sign-off's clock checks pass in run release-1.4. The port skew of
``clk_core``, the distance of the furthest port register from the mean
arrival of section 5, is 41.8 ps at SS and 40.9 ps at TT and FF, against a
limit of 47.15 ps. The clock slew reaches 49.1 ps at TT, against the
specification's 60 ps.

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
                              arrived again (at most 12 ``pclk`` cycles).
``rst_tx_n``    ``clk_tx``    The lanes send idle flits and the frame in progress is cut without
                              its CRC flit. After the reset the reader resends from the oldest
                              unacknowledged epoch. The hub's ports are not affected.
``rst_ack_n``   ``clk_ack``   A message in progress on the return lane is dropped. A lost
                              acknowledgement is recovered by the overdue resend.
``presetn``     ``pclk``      The registers but SESSION return to their reset values, which keep
                              the engine running, and every counter reads zero afterwards.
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
macro channels. The 28 chains are assigned to clocks as below, with the
length of each chain in run release-1.4.

===========  ============  =======================================  ======================
Chains       Clock         Ports                                    Flops per chain
===========  ============  =======================================  ======================
0 to 24      ``clk_core``  ``scan_in[24:0]``, ``scan_out[24:0]``    480 (481 in chain 24)
25           ``clk_tx``    ``scan_in[25]``, ``scan_out[25]``        409
26           ``clk_ack``   ``scan_in[26]``, ``scan_out[26]``        54
27           ``pclk``      ``scan_in[27]``, ``scan_out[27]``        371
===========  ============  =======================================  ======================

Every flop is an SDFH scan flop except the synchronizer and
reset-synchronizer flops, which are not scanned. The specification allows
at most 500 flops in a chain. SDFH has only an inverted output, so the shift
data is inverted at every stage, and a chain of n flops returns its input
inverted n times. In run release-1.4 chains 24, 25 and 27, with their odd
lengths, return their inputs inverted. The flow writes the chain order, by
chain and position with each flop's clock net, to
``build/flow/reports/5_1_scan_order.txt``.

The project's scan-shift check found all 28 chains shifting in run
release-1.4, with none broken. Shift mode is timed by sign-off but not
exercised by the bench, and the equivalence checks compare the netlists only
with ``scan_en`` and ``scan_mode`` low.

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

The written constraints take as each port's reference the register clock
pin nearest the mean arrival of its clock at the port registers. Sign-off
measured the mean arrivals below, from the clock pin, in run release-1.4.

=============  ========  ========  ========
Clock          SS        TT        FF
=============  ========  ========  ========
``clk_core``   293.7 ps  235.4 ps  205.6 ps
``clk_tx``     298.9 ps  230.4 ps  195.6 ps
``clk_ack``    113.3 ps  88.3 ps   76.6 ps
``pclk``       92.7 ps   70.2 ps   58.8 ps
=============  ========  ========  ========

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
each net as an ideal supply over its 15 pin shapes on M9.

The specification limits the static IR drop to 2% of the supply on each
rail. Sign-off measured the drop below in run release-1.4, at the power of the
full-load window (section 8).

=====  ===================  ====================================================
Rail   Static drop          Worst point
=====  ===================  ====================================================
VDD    1.886% (13.2 mV)     ``u_io_hold.u_data_sram_0.u_ram`` at (165.4, 157.6) um
VSS    1.495% (10.5 mV)     ``clk_feed_524`` at (176.4, 116.1) um
=====  ===================  ====================================================

Only 0.114 points of the 2% (0.80 mV) are left on VDD for the chip's grid,
and 0.505 points (3.5 mV) on VSS. The drop of the chip's grid up to the M9
pins adds to the block's, and the integrator must share the 2% between the
two levels.

8 Power
=======

Power was measured on the workload's full-load and idle windows, at the
typical corner. The figures are listed below with their sources.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Figure
     - Value
     - Source
   * - Sign-off power, full-load window, final netlist with extracted
       parasitics, SRAMs included
     - 140.0 mW
     - release-1.4, sign-off
   * - SRAM macros within sign-off's power
     - 121.8 mW
     - release-1.4, sign-off
   * - SRAM macros at full rate (4 mW for each 256x128, 2 mW for each 256x64)
     - 68 mW
     - the specification's figures
   * - Cell power, full load, SRAMs excluded
     - 18.193 mW
     - release-1.4, project check
   * - Cell power, idle, SRAMs excluded
     - 4.954 mW
     - release-1.4, project check
   * - Clock network power, idle (trunk, chains, gates and gated
       buffers, summed from the classes of the idle-power report)
     - 3.66 mW
     - release-1.4, project check
   * - Idle against full load
     - 27.23%
     - release-1.4, project check

Sign-off takes the SRAMs' power from what their Liberty models and the
specification's figures state, and its SRAM share is an estimate. The idle
figure misses the specification's limit of 15% of full load (2.73 mW of
18.193 mW). It includes the clock gates of commit 5e69254 and the revised
clock tree. The trunk, the free branch and the SRAM clocks run at idle, and
the clock network draws most of the idle cell power. Power by class and by
unit is given in Standard-cell power at full load and idle, sections 2 (By
class) and 3 (By unit).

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
60 ps and of all four lanes to 150 ps, at SS and FF. The project's
lane-spread check measured the spreads below in run release-1.4, and both
corners meet the limits. The method is described in Transmit lane skew at
the pins, sections 1 (SS corner) and 2 (FF corner).

======  ================  ==============
Corner  One lane          All four lanes
======  ================  ==============
SS      52.0 to 58.3 ps   78.3 ps
FF      19.4 to 25.6 ps   47.3 ps
======  ================  ==============

The bench does not exercise the 430 ps lane window, because simulation has
no delays. The window is checked by timing alone.
