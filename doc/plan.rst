==========================
Nikau-CLE design plan
==========================

Nikau-CLE is the checkpoint log engine of one memory-controller pair in the
memory hub of a fault-tolerant server. It compresses every dirty 64-byte line
that the hub writes back, appends it as a record to a 48 KiB log, and streams
the log to the backup over four source-synchronous lanes. Posted I/O writes
are held with their epoch until the backup has acknowledged that epoch, and
are then released in order. The block is hardened flat as one level,
``nikau_cle``, in ASAP7 at 1.06 GHz, with 18 SRAM macros. The ports and
registers are specified in the interface datasheet; this document gives the
structure, the budgets, the floorplan and the clocking.

1 Units
=======

A line enters at the west edge, is compressed, is written to the log, crosses
to ``clk_tx`` through an asynchronous FIFO and leaves at the east edge. The
posted-write path runs along the north edge. The units are listed below.

=======================  ======  =====================================================
Unit                     Clock   Function
=======================  ======  =====================================================
``cle_capture``          core    Input register, admission by log credit, close
``cle_compressor``       core    SLICES ``cle_comp_slice``: deltas and fit flags
``cle_comp_select``      core    Smallest encoding
``cle_packer``           core    Header and payload beats
``cle_log_manager``      core    Ring pointers, credit, bank rotation, reader, frames,
                                 resend; twelve ``cle_log_bank``
``cle_tx_fifo``          both    16-entry asynchronous FIFO of flits
``cle_framer``           tx      Frames, CRC flit (``cle_crc32``), idle flits
``cle_lane_tx``          tx      Lane output registers (four)
``cle_clock_forward``    tx      Forwarded lane clock with its matched delay
``cle_ack_rx``           ack     Return-lane capture and message check
``cle_io_hold``          core    Posted-write store in six SRAMs
``cle_commit``           core    Epochs, acknowledgement crossing, release
``cle_apb_regs``         pclk    Registers and interrupt
``cle_cdc_bus``          two     Held-value crossing with a toggle handshake
=======================  ======  =====================================================

The wrappers ``cle_sram_256x128``, ``cle_sram_256x64``, ``cle_clock_gate``,
``cle_sync`` and ``cle_reset_sync`` hold every macro, clock gate and
synchronizer.

2 Pipeline
==========

The compressor never stalls. With eight slices, a line accepted at edge e
sits in the input register from e, in the slice stage from e+1, in the select
stage from e+2 and in the packing stage from e+3; the log write is issued at
e+4 and reaches the SRAM pins at e+5. With four slices each slice takes two
words over two cycles, a line is accepted every second cycle, and the second
pass adds one cycle, so the line reaches the SRAM pins at e+6. Because the
latency is fixed, the capture stage knows exactly how many lines and closes
are in flight, and the credit needs no stall signal across the pipeline.

2.1 Slice count
---------------

The number of compressor slices sets the area; 8 were planned and 4 to 8 are
accepted. The first synthesis of the full design (flow/synth.tcl at SS, the
RTL of commit d787416 with the parity-mask CRC) gave the counts below.

=======  ===========  =======================  ===================
SLICES   Cells        Area with macros, um2    Line interval
=======  ===========  =======================  ===================
8        53,179       30,982                   1 core cycle
4        50,485       30,643                   2 core cycles
=======  ===========  =======================  ===================

Placement changes the count by less than 1% at this stage (53,572 cells
synthesized against 53,447 placed in the first trial placement at 8, and
52,478 against 52,059 at 4 in run place-fix). Four
slices come nearest the planned 50,000 placed cells, and slices 5 to 7 would
add cells without shortening the two-cycle interval, so the block is built
with SLICES = 4. The sustained rate is set by the link, which drains
0.7 log beats a nanosecond, against up to 2.6 beats a nanosecond that four
slices take in.

3 Timing budget
===============

3.1 Register paths
------------------

The core period is 943 ps. The table derives the logic and wire budget of a
register-to-register path at the SS corner (0.63 V, 100 C).

================================  ========
Item                              ps
================================  ========
Period                            943
Setup uncertainty (3%)            -28
Clock to output (DFFHQN, SS)      -55
Setup (DFFHQN, SS)                -20
5% derate on the data path        -40
Remaining for logic and wire      800
Scan multiplexer and wire margin  -50
Budget                            750
================================  ========

The SRAM read path (218 ps in the macro's only view, 240 ps with the 10%
derate for a typical-only view) ends at a register in the bank's channel and
leaves more than half the period for the wire to it. Every SRAM input needs
about 55 ps of hold at every corner, which the flow gives by hold cells at the
macro pins. Placed timing at SS, with scan flops, clock gates, derate and
uncertainty, must be within 5% of the period (WNS no worse than -47 ps)
before routing.

3.2 Port budgets
----------------

Every port is timed against its clock at the mean clock arrival of the port
registers. The budgets are listed below; the external delays come from the
specification.

=================  ==========  ===================  ===========================================
Interface          Clock       External delay       Inside the block
=================  ==========  ===================  ===========================================
Capture            clk_core    0 to 420 ps          Input straight into the capture register
Epoch close        clk_core    0 to 420 ps          Input register; ready from a register
Posted writes      clk_core    0 to 380 ps          Input and output registers at the ports
APB                pclk        0 to 5 ns            Registered outputs
Scan               per chain   0 to 20% of period   Shift paths only
Transmit lanes     linkN_clk   430 ps either side   Lane registers on the forwarding leaf
Return lane        clk_ack     300 to 1,100 ps      Input registers at the pins
=================  ==========  ===================  ===========================================

The capture inputs reach clock gates as well as registers: ``cap_valid``
and ``cap_close_valid`` enable the capture unit's clock gates through a few
gates of logic at the west edge. The gates stand about 150 um east of that
logic, in the capture unit, and are clocked some 200 ps ahead of the mean
register arrival that the budget counts from, so these enables have about
230 ps at SS for logic and wire. The wire alone took 106 to 114 ps when it
ran on M2 (runs eco-12 to eco-14). The ECO stage therefore gives the long
nets of the setup paths that repair cannot close repeaters, routes the nets
of those paths anew, and leaves its global route half of M2 and M3; in
trial eco-16 the enables met with 3 to 12 ps to spare. The same enables
pass the stem that ``capture_line_valid`` takes from ``cap_valid``, whose
hold the input padding mends: in release-1.3 two padding cells stood on
that stem and setup missed by 21.8 ps. Since release-1.4 the ECO removes a
padding cell that lies on an SS setup path under its 20 ps aim, and its
own padding passes by pins with less than 40 ps of setup slack, laying the
cell nearer the hold-critical end; release-1.4 met setup at SS by 0.9 ps
(on a transmit FIFO to framer path) and hold at FF by 1.5 ps.

3.3 Source-synchronous lanes
----------------------------

Data and frame are launched by the rising edge of ``clk_tx``; the lane clock
is ``clk_tx`` inverted, so its rising edge is 625 ps later. The backup needs
430 ps of setup and 430 ps of hold at the pins, so data may arrive up to
195 ps later or earlier than the clock edge at its pin, counted from the
matched launch. The specification limits the spread of a lane's data, frame
and clock pin arrivals to 60 ps at SS and FF, which the budget below shares
out.

===========================================  ========  ========
Contribution to the pin spread               SS, ps    FF, ps
===========================================  ========  ========
Lane flop clock to output against the        15        10
forwarding delay cell and inverter
Leaf skew between the lane flops and the     15        10
forwarding cell
Pin wires, lane registers at the edge        10        5
5% derate on about 150 ps of branch          15        8
Total                                        55        33
Limit                                        60        60
===========================================  ========  ========

Lane to lane, the spread is limited to 150 ps, which leaves 95 ps for the
branches of the ``clk_tx`` tree to the four lane leaves.

3.4 Acknowledgement to release
------------------------------

The time from the ``clk_ack`` edge that captures the last acknowledgement beat
(t0) to the ``clk_core`` edge at which the hub first samples ``io_out_valid``
is budgeted below.

=============================================  ===========  ========
Step                                           Clock        Cycles
=============================================  ===========  ========
Check the message, hold it, flip the toggle    clk_ack      1
Phase of the first synchronizer stage          clk_core     up to 1
Second synchronizer stage                      clk_core     1
Edge detect, epoch compare, release enable     clk_core     1
Staged head to the ``io_out`` register         clk_core     1
Hub samples ``io_out_valid``                   clk_core     1
Total, head staged                             7.22 ns      1 + 5
Head not staged (address, read, staging)       clk_core     +3
Total, head not staged                         10.04 ns     1 + 8
Bound                                          15.37 ns     2 + 11
=============================================  ===========  ========

4 Floorplan
===========

4.1 Outline
-----------

The outline is derived by flow/floorplan.tcl from the synthesized netlist:
the cell area, grown by the scan flops' extra area and one buffer on each
SRAM input, plus the macro area, at 52% utilization and an aspect ratio of
1.6. For the netlist of commit e22fec9 (run place-fix) this gave the
figures below.

=================================  ==================
Item                               Value
=================================  ==================
Macros (16 x 256x128, 2 x 256x64)  23,876 um2
Synthesized cells                  7,482 um2
Planned cells                      8,593 um2
Core                               316.28 x 197.64 um
Die, with eight rows of margin     320.60 x 201.96 um
Band between the macro rows        29.6 um
Utilization, planned cells         51.9%
Utilization, synthesized cells     50.2%
Utilization after placement        53.0%
=================================  ==================

The outline becomes a limit at RTL freeze.

4.2 Macros
----------

The 256x128 macro is 16.72 um wide and 84 um tall, with all of its pins on
its left edge in M4. The macros stand in two rows that abut the south and
north core edges. In each row they form facing pairs, the left one mirrored,
so that both pin edges face a shared channel of 12 um. The south row holds log
banks 0 to 7 in four pairs and, at its east end, the two descriptor SRAMs
stacked in one column, one M4 pitch (0.048 um) apart. Abutted, the upper
SRAM's lowest pin lay 0.048 um from the lower SRAM's full-size M4
obstruction, which the M4 rule treats as wide metal (0.072 um). The north row holds log banks 8 to 11 and, east of
them, the four data SRAMs under the posted-write pins; its macros are flipped
so that their address and clock pins face the band. The band carries the log
spine, the record bus west to east and the read bus east. The compressor
fills the west strip of 64 um, and the FIFO, framer and lane registers fill
the east strip. Each channel mouth has a soft placement blockage, so that the
placer leaves room for the pin escapes.

4.3 Pins
--------

Pins are placed by interface: the capture port on the west edge, the
posted-write ports on the north edge over the data SRAMs, the lanes, the
return lane and ``clk_tx`` on the east edge, and APB, scan, ``clk_core``,
``pclk``, ``clk_ack`` and the resets on the south edge. Each lane's 34 pins
are contiguous, in PHY lane order from south to north, with the lane clock in
the middle of its group. ``clk_core`` enters at the mouth of a south-row
channel near the center. The floorplan check (flow/check_floorplan.tcl) holds
the pin sides, the macro orientations, the keep-outs, the utilization, the
scan chains and the routing layers on every placed database.

5 Clocks
========

Every register group that holds data is gated by its load enable with a
``cle_clock_gate``. The hold register of each bus crossing (``cle_cdc_bus``)
is gated by its take, and the log manager's bank rotation selects by one gate
that opens while a record or close is handed over and in the cycle after it.
A gate whose registers have a reset also opens in reset. In shift mode
``scan_mode`` enables every clock gate and passes the reset pins through the
reset synchronizers.

5.1 clk_core
------------

The ``clk_core`` tree is built so that every clock buffer ahead of a gate is
needed for distribution, and none exists only to delay a free register. It
is built by flow/cts.tcl in the levels below.

=========================  ==========================================================
Level                      Structure
=========================  ==========================================================
Root                       BUFx16f at the pin on the south edge
Trunk                      One BUFx16f halfway across the south row, then eight
                           BUFx16f taps in the band, above the pin
Gates                      Every ``clk_core`` gate in a block of 2 um pitch around
                           the taps, one level below the root, each followed by a
                           BUFx12f driver
Free tap                   One BUFx12f among the gates, which drives every ungated
                           register and a branch of its own for each SRAM clock
SRAM branches              A BUFx12f halfway to the SRAM and one at its pin, with
                           delay cells beside the free tap until the SRAM clock
                           meets the mean clock arrival of its writers
Branches                   A tree of its own behind each gate driver and the free
                           tap, from the tree builder without dummy loads
Far groups                 Sinks beyond 60 um of their leaf buffer get a buffer of
                           its size beside them; where the net above the leaf
                           stands farther than 60 um from them too, that buffer is
                           fed from the nearest net of the same branch, through a
                           tap buffer and delay cells up to the leaf's arrival
Balance                    SLVT BUFx2 delay cells right behind each gate or the free
                           tap, until the middles of all branches meet; ahead of
                           the gate where its enable misses setup
=========================  ==========================================================

Because each gate stands at the root, a branch that is early is delayed
behind its gate, where the delay stops with the clock. Only the free tap's
own delay cells run at idle. Gates are not cloned, as every gate already
stands at the center of the die and its branch can reach any region. The
tree builder would move gates toward their sinks, so they are held in place
while it runs.

The tree is built for at most 80 ps of skew and 350 ps of insertion at SS
and FF, gates included. The insertion is shared out as below, at SS on
placement wires.

===============================================  ========
Stage                                            ps
===============================================  ========
Pin to the taps (root, repeater, 100 um)          80
Tap and gate (ICG) with its driver                60
Branch, longest (150 um and four levels)          170
Half the widest branch's own spread               35
Total                                             345
Limit                                             350
===============================================  ========

Routed, in make-5, the tree reached 375.0 ps of insertion and 89.0 ps of
skew at SS and 81.0 ps of skew at FF, above the limits. The table
underestimates the first line. The kit's M5 has 19.3 ohm per um, and the
tree spends 160 to 190 ps at SS from the pin to the gate outputs.

5.2 clk_tx
----------

``clk_tx`` enters at the center of the lanes. Each lane's output registers and
its forwarding cells (an HB3xp67 delay cell and an INVx2) share one leaf. The
lane registers are not gated, so the lane clocks run at idle. Placement
pulls the ``clk_tx`` side of the status and configuration crossings and the
framer's counters toward the APB registers in the south-west, so their
branch sets the ``clk_tx`` insertion. Moving those registers east after
placement was tried and withdrawn, since their logic stayed behind and a
counter path then missed setup by 271.6 ps at global route.

5.3 Clock repair after the route
--------------------------------

The tree is balanced on estimated wires. On make-5's routed and extracted
wires, three faults showed that the estimates had hidden, and the ECO stage
(flow/eco.tcl) now repairs them on the extracted wires before its timing
repair, with the limits in flow/settings.tcl:

===========================================  ==============================================
Fault on make-5's routed wires               Repair in the ECO stage
===========================================  ==============================================
The free tap's last delay cell, a BUFx2,     A clock cell of drive 2 to 4 whose output slew
fed the free branch at 78 ps of slew; its    exceeds 60 ps at SS takes a BUFx12f (nine
599 registers were 43 ps later than the      cells); the free branch's mean falls from
gated ones on average                        359.5 to 326.9 ps
Two ``clk_tx`` gates in the south-west fed   A buffer beside each group of clock pins over
over 200 um by a BUFx4f (486 and 240 ps of   55 ps at SS, with repeaters at most 80 um apart
slew at TT); ``clk_tx`` insertion 452.4 ps   from the driver
Leaves whose far sinks reached 60 to 94 ps   The same rule (the specification's 60 ps at TT
of slew at TT (23 register clock pins)       reads 2 to 5% higher at SS)
A leaf's far feed buffer behind 172 ps of    The same rule for clock buffer inputs over
slew and 52 ps of wire; the compressor's     120 ps at SS
stage registers at 375.0 ps
===========================================  ==============================================

On make-5's final database these repairs, timed on its extracted wires with
Steiner estimates for the new nets, moved the ``clk_core`` registers from
285.9-375.0 ps to 277.6-343.6 ps and the latest ``clk_tx`` register from
452.4 to 309.3 ps at SS. Limits of 100, 150 and 200 ps for clock buffer
inputs gave 254.8-343.6, 277.6-352.9 and 285.9-375.0 ps. At 100 the early
end of the gated branches moved 31 ps earlier while the SRAM clocks stayed,
so SRAM inputs would be expected to need more hold delay; that case was not
routed.

After the clock repair, the ECO trims branches that end late on the
route's wires (make-12, runs/make-12.rst; free-trim, runs/free-trim.rst).
First, a register clock pin that hangs on a tree net driving four or more
clock buffers moves to the nearest of them: the builder had left one free
register on the free subtree's third level, 30 ps ahead of every other
free register. Then, while a ``clk_core`` or ``clk_tx`` register ends
after 332 ps at SS, the tree's delay or feed cell nearest to it on its
clock path goes. A cell stays where its earliest register would then fall
before its clock's earliest register, and so does a feed whose driver
stands more than 10 um away. A feed that the clock repair upsized counts
by its former master and place, and goes only where its driver is no
delay cell, since it was upsized for the wire it drives. Registers below
the clock repair's own buffers are read 25 ps later than their estimate,
which the route exceeded by up to 59 ps (runs/free-trim.rst). In trial
free-trim-3 this removed 19 cells, among them the free branch's one delay
cell, and the clock tree met its limits: ``clk_core`` 285.5 to 345.9 ps
at SS (skew 60.4 ps), 57.3 ps of skew at FF, ``clk_tx`` 338.7 ps. The
latest registers are now the compressor select's data registers, behind
two clock-repair repeaters and no delay cell. With the trimmed SRAM
branches, a write-data path into SRAM bank 8 came out of the route 3.8 ps
short of hold at FF, so the ECO's hold repair aims 14 ps, not the 8 ps of
the earlier stages; trial free-trim-4 then met the clock tree (344.9 ps
insertion and 61.2 ps skew at SS) with hold at +2.2 ps.

Since release-1.4 (runs/release-1.4.rst) the ECO first moves tree buffers
that stand far from what they drive. On release-1.3's routed wires the free
subtree's third-level buffers stood 50 to 120 um from the mean place of
their leaf buffers, whose inputs took 140 to 208 ps of slew at SS, and its
registers ended at up to 386.8 ps with no delay cell above them to trim. A
tree buffer that drives three or more clock pins, the slowest over 100 ps
at SS, moves to their mean place where it stands more than 20 um from it;
lane clock nets and nets with a port stay. In release-1.4 seven buffers
moved, the free subtree's leaf inputs fell to 45 to 60 ps of slew, and
``clk_core`` ended at 279.8 to 370.0 ps at SS: the moved third level now
takes its input over up to 100 um, and the root feed ``clk_feed_14``
stands 45 um short of the eight buffers that it drives. Trial relocate-2
also moved buffers with two loads and those that are their driver's one
load; it moved two gate drivers whose gate stands behind a delay cell and
the root feed, read the ``clk_core`` registers at 218.5 to 337.5 ps on
placement estimates, and was stopped before its repair. What moves is
timed on placement estimates until the route, as the clock repair's own
buffers are.

Routed, the 120 ps rule did not hold up. In trial eco-6 and release-1.0 the
two repeaters that it put ahead of the compressor stage's far feed buffer
made those registers later (375.0 to 395.3 ps at SS), and a repeater ahead
of lane 1's clock buffer cost 7.2 ps of hold on the lane's output registers,
where hold repair does not reach. Since trial eco-7 the lane clock buffers
are left out of the repair and the buffer-input limit stands at 200 ps,
above every buffer input of make-5; eco-7 routed clk_core at 88.1 ps of
skew and 375.5 ps of insertion at SS, with clk_tx at 345.7 ps.

6 Scan
======

Scan is inserted by flow/scan.tcl on the placed database: every flop except
the synchronizer and reset-synchronizer flops becomes an ASAP7 SDFH scan flop,
and the flops are stitched by placement into 28 chains, each within one clock
domain (25 on ``clk_core``, one each on ``clk_tx``, ``clk_ack`` and ``pclk``),
at most 500 flops each. SDFH has only an inverted output, so shift data is
inverted at each stage. Once the clock trees stand, flow/restitch.tcl orders
each chain's flops by clock leaf, so that a chain steps between leaves only
where it must and, where it does, toward a leaf that is clocked no later.
Each chain keeps its flops, ports and clock.

7 Power
=======

The IR limit is 2% of the supply on each rail. The macros draw 4 mW each
(256x128) and 2 mW each (256x64) at full rate, 68 mW in all. Cell rails are on
M1 and M2, a mesh on M5 (5.4 um pitch) and M6 (10.8 um pitch, leaving most M6
tracks over the south row to the spine) reaches the macros' M4 supply pins,
and M7 to M9 carry the upper mesh at a 21.6 um pitch, whose M9 straps are the
block's supply pins. The block takes the whole 2% of the specification's
limit; at chip integration the drop of the chip's own grid adds to it, so the
integrator must share the budget out between the two levels.

The table below gives cell power by unit in the workload's full-load and idle
windows, on the routed netlist of run route-1 (typical corner, placement
parasitics, SRAMs excluded). Units under 0.02 mW in both windows are left
out. The row "top" holds the clock trees, repair and hold buffers, gates that
synthesis named anew, and registers whose unit name synthesis dropped.

.. list-table::
   :header-rows: 1

   * - Unit
     - Full load, mW
     - Idle, mW
   * - top
     - 15.616
     - 5.279
   * - u_log_manager
     - 1.381
     - 0.585
   * - u_tx_fifo
     - 0.706
     - 0.067
   * - u_sts_core
     - 0.205
     - 0.209
   * - u_io_hold
     - 0.139
     - 0.081
   * - u_framer
     - 0.089
     - 0.001
   * - u_commit
     - 0.075
     - 0.076
   * - u_compressor
     - 0.065
     - 0.006
   * - u_capture
     - 0.060
     - 0.045
   * - u_lane0 to u_lane3
     - 0.222
     - 0.136
   * - u_sts_tx
     - 0.036
     - 0.036
   * - u_ack_rx
     - 0.024
     - 0.019
   * - all units
     - 18.682
     - 6.601

The second table splits the same power by class instead, on the final
netlist of run make-1 (the same netlist as route-1) with its extracted
parasitics and the bench of 9570e2f, in mW. Clock buffers are split by where
they stand: ahead of every gate from the tree builder (trunk), ahead of
every gate from the flow's balancing and feed chains (chains), and behind a
gate.

=============  ======  =========  ==========  ==========  ==========
Class          Cells   Full, dyn  Full, leak  Idle, dyn   Idle, leak
=============  ======  =========  ==========  ==========  ==========
Clock, trunk   504     2.333      0.009       2.333       0.009
Clock, chains  646     3.744      0.008       3.744       0.008
Clock gates    96      0.079      0.000       0.038       0.000
Clock, gated   2,563   2.586      0.150       0.000       0.165
Registers      12,893  5.426      0.037       1.563       0.036
Hold buffers   11,425  0.288      0.000       0.005       0.000
Other cells    39,326  5.830      0.011       0.062       0.014
=============  ======  =========  ==========  ==========  ==========

Idle power is 38.92% of full load against 15% (7.978 mW against
20.501 mW). The cause is the clock tree ahead of the gates: the chains and
the trunk draw 6.1 mW of the 7.98. Most chain buffers (462 of 646) delay the
free leaves to meet gated branches that end up to 90 ps after them, so the
remedy is physical: shorter gated branches or gates nearer the root, so that
the free leaves need no delay, and a slimmer trunk. The registers that stay
clocked (1,616, control state, synchronizers, the lane registers and the
status crossing's source-hold flops) draw 1.6 mW; gating the largest
ungated groups, the status crossing's 151 source-hold flops and the log
manager's 96 rotation flops, would save a few tenths of a milliwatt at
most. The idle budget by group is therefore open on the clock tree, not on
the RTL.

The tables above were measured before these two groups were gated. Commit
5e69254 gates them (section 5), because this class table shows them as the
largest groups of registers that stay clocked through idle while holding
still. The hold registers of the three other bus crossings (67 flops) are
gated with them, as they share the module. Idle power has not been
measured on a netlist with these gates yet, and the rest of the miss stays
with the clock tree.

7.1 Idle budget
---------------

The specification allows idle cell power of 15% of full load, 3.16 mW of the
21.09 mW of run make-2. The budget below shares it by class. Each figure is
derived from the class table above: clock buffers at the 4.6 uW each that
the trunk drew there, registers at the 0.97 uW each that the ungated
registers drew, and the leakage and other cells as measured.

==============================================  ======  ===========
Class at idle                                   Cells   Budget, mW
==============================================  ======  ===========
Trunk (root, repeater, taps, free tap)          11      0.15
Clock gates, clock pins                         94      0.04
``clk_core`` free branch with the SRAM feeds     140     0.65
``pclk`` and ``clk_ack`` trees                   60      0.28
``clk_tx`` tree                                 55      0.25
Free registers, lane registers included         1,300   1.26
Leakage, gated branches and registers           --      0.20
Other cells                                     --      0.08
Total                                           --      2.91
Allowed                                         --      3.16
==============================================  ======  ===========

The margin is small, so the free branch must stay lean. The branches behind
the gates, their drivers and their delay cells draw nothing at idle except
leakage.

Measured in release-1.2, the ungated clock buffers overspend the budget by
about 2 mW, which is the whole miss (4.866 mW at idle against 2.91 mW
budgeted). The table below is the output of ``make idle-clock-loads``
(scripts/idle_clock_loads.tcl) on release-1.2's final database under the
idle activity of its idle-power check; its buffers add up to the trunk and
chain classes of the idle-power report (504 cells, 3.363 mW).

.. list-table::
   :header-rows: 1

   * - Ungated at idle, release-1.2
     - Cells
     - Idle, mW
     - Budget, mW
   * - ``clk_core`` buffers feeding gates only
     - 46
     - 0.285
     - 0.15 (trunk)
   * - ``clk_core`` buffers feeding the SRAM clocks only
     - 129
     - 0.914
     - 0.65 for the free branch with the SRAM feeds
   * - ``clk_core`` buffers feeding free registers (four of them SRAMs or
       gates too)
     - 112
     - 1.250
     - (in the row above)
   * - ``clk_tx`` buffers (140 feeding registers only, 0.591 mW)
     - 162
     - 0.826
     - 0.25
   * - ``clk_ack`` and ``pclk`` buffers
     - 55
     - 0.086
     - 0.28
   * - Ungated registers (599 ``clk_core``, 296 ``clk_tx``, 56 ``clk_ack``,
       351 ``pclk``)
     - 1,302
     - 1.170
     - 1.26

The registers keep to their budget; the buffers do not. Each SRAM branch has
two BUFx12f and about five delay cells that run at every edge, and the free
branch spans the die with 112 buffers for 599 registers, since the free
registers stand in every unit. The ``clk_tx`` tree carries the delay chains
that level its free leaves with its gated branches (35 groups delayed at the
tree stage), and most of its 296 free registers are the lanes' output and
stage registers (264 of them, 0.266 mW), which clock the idle flits out.

What the three would give is bounded by subtraction from release-1.2's
figures. Were the SRAM branches (0.914 mW), the ``clk_tx`` branches that
feed registers only (0.591 mW) and the 264 lane registers (0.266 mW) all
stopped at idle, 3.095 mW would remain, 17.1% of the 18.121 mW at full
load: still above 15% (2.718 mW). The one class left that is large enough
is the ``clk_core`` free branch, whose 599 registers and the 108 buffers
that feed only them draw 1.954 mW; they stand in every unit, and gating
them is an RTL change across the units. It was not attempted, and the miss
stands in signoff/pending. The bound is a sum of measured figures, not a
run: a tree with those branches stopped was not built.

8 RTL freeze
============

RTL freeze is declared on the RTL of commit e22fec9; this section was
written after runs route-1 and make-1. The full pass (route-1, and make-1,
which rebuilt everything from a clean checkout) and its reports call for no
RTL change: the sign-off misses are of the flow (input-port hold, clock slew,
``scan_mode`` buffering, one router marker, setup on the SRAM write paths
behind their hold buffers), and the idle-power miss lies in the clock tree
ahead of the gates (section 7). From here on an RTL change needs a reason
from a report, a review finding or a failing test, and its commit names it.
The outline of section 4.1 is a limit from here on. CI runs the coverage
check with the bench and mutants on every landing from the freeze on.

The RTL has changed twice since the freeze, as listed below.

=======  ======================================  ==============================================
Commit   Change                                  Reason
=======  ======================================  ==============================================
5e69254  Clock gates on the hold registers of    Idle-power report of the routed netlist. Its
         the bus crossings (151 flops in the     class table (section 7) shows 1,616 registers
         ``clk_core`` status crossing, 218 in    clocked at idle drawing 1.6 mW, and these two
         all four) and on the log manager's 96   groups are the largest that hold still.
         rotation flops
1576246  Resets and crossings: port outputs      Six failing cases at the ports and in the
to       masked at once by their domain's        logic, against interface datasheet sections
5ed3b9f  reset; bus crossings hold each side     1.2 and 6.3. The five that simulation shows
         until the other has taken a reset;      fail the bench's reset tests on the RTL before
         SESSION kept through ``presetn``        the change and pass after it.
         alone; no frame before the transmit
         configuration; messages ignored until
         the core has its session; far resets
         reach clk_core logic through plain
         synchronizers
=======  ======================================  ==============================================

After 5e69254 the function was unchanged, and bench, coverage and mutants
passed on the new RTL. After 5ed3b9f they pass too, and the checks that need
the routed netlist are those of the next full pass.

9 Hand-off views
================

The views of the block are written from the final database by
``make views``, in one OpenROAD session for each mode and one for each
corner. The table below lists them; each lands in build/flow/views under the
name given. The LEF, Liberty and SDC files are also committed under views/
(``make views-update`` refreshes them), and sign-off checks that they equal
the rebuilt ones.

=====================  ===================================  ===========================================
View                   File                                 Contents
=====================  ===================================  ===========================================
Layout                 ``nikau_cle.gds``                    The finishing stage's GDS, with the kit's
                                                            cells as instances and empty SRAMs
Database, DEF          ``nikau_cle.odb``, ``.def``          Routed and filled, with supplies
Abstract               ``nikau_cle.lef``                    Pins and obstructions, occupied layers
                                                            blocked whole
Timing models          ``nikau_cle_SS.lib``, ``_TT``,       One corner a session
                       ``_FF``
Netlist                ``nikau_cle.v``                      Logic cells only
Physical netlist       ``nikau_cle_physical.v``             Every cell, fill and taps included, with
                                                            supply pins
Parasitics             ``nikau_cle_SS.spef``, ``_TT``,      The final extraction; the kit has one set
                       ``_FF``                              of rules, so the three are one file
Constraints            ``nikau_cle_func.sdc``,              Each mode as sign-off holds it, with every
                       ``nikau_cle_shift.sdc``              reference register chosen at all three
                                                            corners
=====================  ===================================  ===========================================

9.1 Timing models
-----------------

The models are written from the functional constraints without their
``set_driving_cell`` lines, since ``write_timing_model`` would otherwise count
the clock port's driver into every arc. The forwarded lane clocks are left
out of these constraints as well. Defined on their own output pins, they
gave each ``linkN_clk`` pin arcs related to itself, one of them with unset
values that changed from run to run. Without them, each lane clock pin
receives a rising-edge and a falling-edge arc from ``clk_tx``, and the flow
joins the tables of the right edges into one negative-unate combinational
arc, as the clock passes the forwarding inverter. The integrating level
defines its lane clocks on these pins. A model holds the block's own timing
without derates and uncertainty, and the integrating level applies its own,
together with the drivers of the ports. Because ``write_timing_model`` keeps
the SDC's 10 fF output load inside every output arc once delays have been
computed (35 ps at SS on a trial block), the parasitics are read afresh just
before the model is written. In a trial on the database below, a model so
written equalled one written in a fresh session, apart from the lane
clocks' unset values.

Each corner's session times every single-bit port, the lowest and highest
bit of each bus and both edges of each lane clock, and the own check
``make check-timing_model`` compares the models with those figures. For an
output the figure is the clock-to-output of its worst path at the SDC's
10 fF load. For an input it is the setup of its worst path, the data delay
plus the register's setup less the capture clock's latency. For a lane
clock it is the clock's arrival at the pin. The check fails when an arc, a
table or a figure cannot be read, when no arc of a kind is timed, or when an
arc differs from the block's underated figure by more than 2 ps and 1%.

The model's output tables are indexed by ``total_output_net_capacitance``,
and each output pin carries the capacitance of the block's wire and pins
behind it. A reader of the model adds that capacitance to the external
load: OpenSTA, reading the SS model of trial eco-8 with 10 fF on
``io_out_valid`` (pin capacitance 4.83 fF) and propagated clocks, looked the
table up at 14.83 fF and gave 580.4 ps, against the block's 582.2 ps. The
check looks its tables up the same way since commit 2c8ca29. Before that it
read them at the external load alone, and the gaps of 3 to 13 ps on the
functional outputs that it reported for commit 2a39df6, make-5, release-1.0
and make-6 were its own error, not the model's.

Read so, the models of make-6 agree with the block on every sampled arc but
two. The models give a port's wire only as a capacitance, which a long
resistive wire is not: ``scan_out[0]`` and ``scan_out[27]``, whose drivers
stood far from their pins, were 28.4 and 17.8 ps early at SS. Since the ECO
of eco-8, every output whose driver stands more than 10 um from its pin gets
a BUFx4f beside the pin (157 ports in eco-8), and eco-8's models agree with
the block within 2 ps or 1% on all 64 arcs at SS, TT and FF. Seven sampled
ports have no timed path in functional mode (the four resets, ``scan_en``,
``scan_mode`` and the unread ``pwdata[31]``).

The models hold no derates. Against the figures under sign-off's 5% derates
(10% on the SRAMs) the functional clock-to-output arcs are 11.2 to 37.8 ps
early at SS in make-6 and 11.2 to 37.1 ps in eco-8, which the integrating
level's own derates must cover.
