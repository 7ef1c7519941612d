=========================
Nikau-CLE design review
=========================

The plan was read against the requirements before any design work, by
readers who had no part in it and who worked concrete cases through it. A
second reading of the plan added the cases R-11 to R-15. Every finding below
has a failing case that can be shown; the table gives its severity, the fix
that the specification now carries, and the test or run that covers it.

1 Findings
==========

The findings are listed below in the order in which they were raised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Incompressible lines, one a cycle, from an empty log with the reader
       running. With whole-record writes and reader priority, one record is
       placed every five cycles and a record buffer overflows.
     - high
     - No record buffer. Each bank has a one-beat write-holding register;
       the reader keeps priority and a displaced beat is written in the next
       cycle. The written pointer passes a record only when all of its beats
       are in their banks.
     - Bench run ``burst``; holding-register assertion in ``cle_log_bank``
   * - DR-2
     - Ten free beats, two five-beat lines admitted and a close accepted in
       the same cycle: eleven beats are written into ten.
     - high
     - ``cap_ready`` reserves a beat for an epoch-end record and
       ``cap_close_ready`` needs a free beat.
     - Bench run ``burst`` (close with the log full to the reserved beat)
   * - DR-3
     - A transmit reset clears one side of a toggle or Gray pointer while the
       other keeps it, and the change is read as a transfer. Configuration is
       not reloaded after a core reset, and counters survive an APB reset.
     - high
     - The receiving side of every crossing is held in reset by a
       synchronized copy of the sender's reset. Configuration is sent again
       after a core or transmit reset, and an APB reset clears the counters
       by a request.
     - Bench runs ``rst_core``, ``rst_tx``, ``rst_ack``, ``rst_apb``
   * - DR-4
     - A transmit reset cuts a flush frame, the reader rewinds to a payload
       beat, and the backup takes it for a header.
     - high
     - The log keeps each epoch until it is acknowledged and rewinds to the
       first beat of the oldest unacknowledged epoch, a record boundary.
       Frames are formed in the core domain and flagged in the FIFO.
     - Protocol models; bench run ``rst_tx``
   * - DR-5
     - A reset of the return lane, a bad check byte or a lost frame loses the
       only acknowledgement of the draining epoch, and the store fills.
     - medium
     - The draining epoch is resent when its acknowledgement is overdue, with
       OVERDUE raised.
     - Bench runs ``rst_ack``, ``ack_faults``
   * - DR-6
     - Epoch 5 acknowledged with writes still held, then epoch 6 closed and
       acknowledged: tags 5, 6 and 7 are in the store, and an equality
       compare releases wrongly.
     - medium
     - A write is released while its tag is neither the open nor the
       draining epoch. Closes wait while the oldest tag is 127 epochs behind
       the open one.
     - Protocol models; bench runs ``release`` and ``epoch_wrap``
   * - DR-7
     - With only some register groups gated, idle power is about a third of
       full load against 15%.
     - high
     - Every data register group is gated by its load enable, gates near the
       root of each group.
     - Power estimate at placement; idle-to-full-load ratio on the routed
       netlist
   * - DR-8
     - Lane data from scan flops against a forwarding inverter on one leaf
       spread 67 to 71 ps at SS against 60.
     - medium
     - The forwarding branch carries a delay cell matched to the output
       flops at SS and FF.
     - Lane spread script at SS and FF on the routed database
   * - DR-9
     - Two 84 um macro rows and a 20 um band leave no rows at the edges, the
       ``clk_core`` pin lands on a macro seam, and the spine has no tracks.
     - medium
     - Macro rows abut the core edges with a band of about 29 um; part of the
       record bus runs on M6 over the south row; ``clk_core`` enters at a
       channel mouth.
     - Floorplan check in CI; congestion of the placed run
   * - DR-10
     - The planned cell area leaves almost nothing for logic besides flops,
       and 20 chains cannot hold 12,600 flops at 500 per chain.
     - low
     - About 8,300 um2 of cells and about 26 chains; the outline is derived
       from the first synthesis.
     - Cell count of the first synthesis; chain count of the scan script
   * - R-11
     - A resend groups beats into different frames, and a backup that drops
       whole frames by frame number misses beats 2 to 6 of an epoch while
       every CRC is good.
     - high
     - The CRC flit carries the epoch-relative offset of the frame's first
       log beat and its count; the backup accepts beats by offset.
     - Reference model; bench runs ``ack_faults`` (dropped frame) and
       ``rst_tx``
   * - R-12
     - After a core reset the engine reuses epoch 0 and its frame numbers, so
       the backup joins old and new data; a late acknowledgement of the old
       epoch 0 releases new writes.
     - high
     - A session number outside the core reset advances at each core reset
       and is carried in CRC flits and acknowledgements; acknowledgements of
       another session are ignored.
     - Bench runs ``rst_core``, ``ack_faults`` (another session)
   * - R-13
     - Lane registers gated at idle stop the forwarded lane clocks.
     - medium
     - The final lane registers are not gated and hold the idle pattern at
       their inputs; only the framer and CRC registers are gated.
     - Bench run ``workload`` (lane clocks checked at idle); idle power
   * - R-14
     - A rewind makes the reader read the same bank in two consecutive
       cycles, and a second beat reaches an occupied holding register.
     - high
     - The reader issues no read in the cycle before its first read after a
       rewind or skip.
     - Holding-register assertion in ``cle_log_bank``; bench runs
       ``ack_faults`` and ``rst_tx``
   * - R-15
     - A late-starting ``clk_ack`` leaves the toggle at its power-up value
       while the core-side copy of its reset is released; the pending reset
       later looks like an acknowledgement of epoch 0.
     - high
     - The core-side reset copy of each crossing is taken from the sending
       domain's synchronized reset, released only after that clock has run.
     - Reset structure in ``nikau_cle``; crossings check

2 Clock plan revision
=====================

The revised clock plan (sections 5, 6 and 7 of the design plan, with the
tree, re-stitch and repair scripts, the functional constraints and the clock,
lane and idle-power checks) was read against the requirements by a reader
who had no part in it, before its first routed run. The figures of the
revised tree come from its first tree stage, on placement wires at SS. No
FF or routed figure exists for it yet, so each case below is worked from
those figures, the earlier run records and the ASAP7 libraries (idle power
at TT, 0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 31 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - The tree stage ends ``clk_core`` at 343.5 ps with 66.5 ps of skew at SS,
       6.5 ps and 13.5 ps inside the limits. In route-2, the only run with both
       figures, the latest sink moved from 380.9 ps at the tree stage to
       405.6 ps when routed. The same 24.7 ps gives about 368 ps here. The
       insertion table of section 5.1 takes 150 um for the longest branch, but
       the gates stand near the middle of the 316 um core, and a capture
       register at a west corner is over 240 um from them.
     - high
     - Section 5.1 budgets the routed figures with a line for the drift from
       placement to route, and the tree stage is held to the limits less that
       drift (about 325 ps of insertion). The free branch, which holds both the
       earliest and the latest sink, gets a spread target of its own, reached
       by its builder and not by delay cells, which would run at idle.
     - Clock-tree own check at SS and FF, make-5: 375.0 ps insertion and
       89.0 ps skew at SS once routed, 81.0 ps skew at FF. The drift budget
       was not added to section 5.1, and the figures miss
   * - DR-12
     - Branches are balanced on SS arrivals only, in BUFx2 steps of 25 ps that
       give about 10 ps at FF, while the tree as a whole kept 0.65 of its SS
       delay at FF in make-2 (405.0 to 261.7 ps). A branch padded by n steps
       therefore ends about 6n ps early at FF against an unpadded branch with
       the same SS arrival, and branches led by long wires end late. An SS-only
       balance of the previous tree left 112.7 ps of skew at FF in route-2,
       with 22 ps hold misses between gated compressor groups. Section 5.1
       gives the insertion at SS only.
     - medium
     - Balance at both corners, adding a step only where it brings the branch
       nearer the target at SS and at FF, with delay cells of the tree buffers'
       threshold voltage instead of RVT BUFx2. The tree stage reports its skew
       and insertion at FF, and section 5.1 gets an FF column.
     - Clock-tree own check at FF and sign-off's hold check at FF, make-5:
       81.0 ps skew at FF, hold -2.3 ps on 5 endpoints. The balance still uses
       SS arrivals only (its delay cells are SLVT, ab4f753)
   * - DR-13
     - Every ``clk_core`` gate now stands beside the taps, where its clock
       arrives at about 80 ps, while the registers that compute its enable are
       clocked at 277 to 343.5 ps. A register-to-gate path loses up to 263.5 ps
       of the 750 ps of section 3.1, and the ICGx2 setup for a rising enable at
       SS is 57.9 ps at the smallest slews, against 20 ps for a flop. At the
       ports it is worse. ``cap_valid`` arrives 420 ps after the mean clock
       arrival (about 310 ps) and, through its AND with ``cap_ready``, enables
       the slice and field gates of the capture register, more than 150 um east
       of the pins. The next edge at 1,023 ps, less 28.3 ps of uncertainty and
       57.9 ps of setup, leaves about 207 ps before derate for the port buffer,
       the wire, the AND and the fanout. ``io_in_valid``, at 380 ps, leaves about
       247 ps to the posted-write input gates across the north macro row.
       Section 3.2 still takes both inputs straight into their registers.
     - medium
     - Sections 3.1 and 3.2 get a line for enables of gates at the root. An
       enable that comes from a port or a far register is registered a cycle
       early, as ``cap_ready`` already is, or its gate stands on the trunk side
       toward its registers, where the clock is later.
     - Sign-off's timing check, make-5: setup met (+2.2 ps at SS). A gate
       whose enable misses setup takes its branch delay ahead of it (07229c1,
       20 gates); no enable is registered a cycle early
   * - DR-14
     - Each SRAM clock is fed by a BUFx4f from the net above the nearest free
       leaf, so it follows the free branch and its 66.5 ps spread, while the
       registers that write the SRAM hang on gated branches that are balanced
       only by their middles. Hold buffers on SRAM inputs rose from 3,709 to
       4,070 with the revised tree. The macro's hold is 50 ps at every corner
       and a hold buffer gives about 10 ps at FF. The worst setup paths of
       route-1 and route-2 were these SRAM write paths, with up to three
       HB2xp67 each.
     - medium
     - Each SRAM clock is timed against its own writers, not the nearest free
       leaf. Fed from the trunk side so that it leads its writers by up to the
       50 ps hold, it trades hold buffers for setup on the write path, and the
       read path (240 ps of 943) gains the same time.
     - Hold buffer report by endpoint class and sign-off's timing check,
       make-5: each SRAM clock is balanced to its writers' mean (07229c1),
       SRAM-input hold buffers 5,205 to 2,895 at the clock-tree stage, setup
       met, hold -2.3 ps at FF on bank 9 write data
   * - DR-15
     - The re-stitch cut SI hold buffers from 5,601 to 1,220 on placement
       wires, and takes a step up to 3 ps later as free because a pair on one
       leaf keeps at least 12 ps of SI hold slack at FF on those wires. Routing
       moves more than that. In make-2, after hold repair with an 8 ps margin,
       ``capture_addr[32]`` to ``select_addr[29]/SI`` missed by 13.4 ps at FF
       (273 endpoints) and 7.8 ps at SS, a drift of at least 21.4 ps from the
       last hold repair, on global-route wires, to the extracted database.
     - medium
     - At global route, each SI endpoint that keeps less than that drift (about
       22 ps) at either corner takes a delay cell a round, as the input ports
       already do, and the re-stitch's late allowance is set to zero. SI paths
       have most of a core period of setup slack, so the cells cost no timing.
     - Sign-off's hold check at SS and FF in both modes and the hold buffer
       report, make-5: no SI endpoint misses hold. The fix itself (SI delay
       cells at global route, zero late allowance) was not made
   * - DR-16
     - Section 7.1 allows 15% of the 21.09 mW full load of make-2, 3.16 mW.
       That full load holds the old trunk and chains, 6.09 mW in the class
       table, which the revised tree replaces by 1.33 mW (its trunk, free
       branch, ``pclk``, ``clk_ack`` and ``clk_tx`` lines). The full load of
       the revised tree is therefore about 16.3 mW before anything the gated
       branches add, which allows about 2.45 mW against the 2.91 mW budgeted.
       The budget holds only if the gated branches add over 3 mW at full load,
       more than the whole gated class drew in make-1 (2.74 mW).
     - high
     - Section 7.1 takes its allowance from the full load of the revised
       structure and closes the gap of about 0.5 mW in the budget itself, for
       example by stopping the SRAM clocks at idle (DR-17) and gating the
       largest groups of free registers.
     - Idle-power own check, make-5: 26.84% (4.780 of 17.808 mW). This fix
       was not made, and the target is missed
   * - DR-17
     - Section 7.1 prices every clock buffer at the 4.6 uW mean of the old
       trunk, but the cost follows the load. An SRAM clock pin is 25 fF, so a
       feed draws about 13 uW in switching alone, 0.26 mW for the 18 with their
       BUFx4f, against 0.08 mW at 4.6 uW each. The trunk drives 94 ICG clock
       pins of 2.19 fF, eight tap inputs and the free tap, about 230 fF before
       wire, which is 0.12 mW, and its ten BUFx16f and one BUFx12f add about
       0.05 mW of internal power, against 0.15 mW for the line. With these two
       lines the budget is about 3.12 mW, against 3.16 mW even on the old full
       load.
     - medium
     - Each clock line is priced by its load and the TT library's internal
       energy. The SRAM clocks stop at idle, by a gate in each SRAM wrapper
       enabled by the macro's own chip enable, which the macro samples at the
       same edge.
     - Idle-power own check, make-5: 26.84% (4.780 of 17.808 mW). This fix
       was not made, and the target is missed
   * - DR-18
     - The worst clock edges of make-2 (64.6 ps at TT against 60, at
       ``io_out_data[107]`` and eight more pins) are at the posted-write output
       registers in the north, whose branch now starts at the gate block in the
       middle of the band, 100 um or more from them. The branch balance also
       puts its BUFx2 chain between a gate driver and all of that driver's
       loads, so the top net of every delayed branch is driven by a BUFx2. The
       driver was added because the ICG is too weak for that wire, and the
       ``clk_tx`` balance ends any delay chain that feeds several pins in a
       clock buffer.
     - medium
     - Each branch delay chain stands between the gate and its driver, or ends
       in a buffer of the driver's size. The tree stage reports the slowest
       clock edge at TT, with the far leaves of each branch.
     - Sign-off's clocks check, make-5: 23 pins over 60 ps at TT, worst
       94.3 ps. Each branch delay chain now stands between the gate and its
       driver; the far leaves were not traced
   * - DR-19
     - Section 3.3 totals 55 ps at SS for a lane, but make-2 measured 64.9 ps
       on lane 0 and 57.4 and 56.8 ps on lanes 2 and 3, with the same lane
       leaves, lane output cells and forwarding cells, which the revision
       leaves as they were. The cause of lane 0's rise from 56.9 ps in route-1
       is not settled, so the budget lacks at least 10 ps that the structure
       shows, and the revision does not address it.
     - medium
     - Lane 0's make-2 arrivals are split into the budget's lines before the
       next routed run, the missing contribution joins section 3.3, and the
       forwarding delay or the leaf of a lane is trimmed where its line is off.
     - Lane-spread own check at SS and FF, make-5: 50.1 ps on lane 0 and at
       most 53.4 ps per lane at SS. The budget split of section 3.3 was not
       made
