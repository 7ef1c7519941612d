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
     - Protocol models; bench run ``release``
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
