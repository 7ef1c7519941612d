===============
Protocol models
===============

The epoch, acknowledgement, resend and release protocol of Nikau-CLE is
checked by two Murphi models, which were written before ``cle_commit`` and the
resend logic of ``cle_log_manager``. The message model follows every frame and
acknowledgement between the core, the link, the backup and the return lane.
The pipeline model follows the commit controller and the posted-write store
cycle by cycle. Both use the names of the design and are checked with Rumur.

1 Running the models
====================

The models and their targets are listed below. Each model is translated to C
by ``rumur``, compiled with ``cc -O2 -mcx16 -lpthread`` and run with a limit of
300 s. The outputs and logs go to ``build/murphi``.

=================================  ============================================
Command                            Effect
=================================  ============================================
``make model``                     Runs both models. Fails on any error, on a
                                   cover that is not hit, or past 300 s.
``make -C model/murphi``           The same, from the model folder.
``make -C model/murphi findings``  Takes back the fixes of sections 6.1 and
                                   6.2, the guard limit and the message
                                   spacing in turn. Each variant must fail
                                   with its error.
=================================  ============================================

A model tags an epoch by its age, the number of closes since the epoch was
open, and every close ages all tags of the current session. The design's tag
is the age modulo the tag count, so one state stands for every value of the
open tag, and a tag that would reach the tag count is reported as an alias.

2 Message model
===============

2.1 Agents
----------

The message model (``model/murphi/epoch_messages.m``) has the agents below.
Each event is one Murphi rule, so any two events can interleave.

=============  ================================  ==============================
Agent          State                             Events
=============  ================================  ==============================
Hub            none                              Line accepted, epoch closed,
                                                 posted write accepted
Core           Open and draining epochs, lines   Frame formed, acknowledgement
               of each, acknowledgement          accepted and taking effect,
               pending, end sent, overdue        overdue rewind, write released
               armed, reader position, store
Framer         Transmit FIFO, end record read    Frame read from the FIFO,
               but not yet seen by the core      end record seen by the core
Link           Frames in flight                  Frame lost or corrupted,
                                                 frame received
Backup         Session, next epoch, beats held   Acknowledgement sent
               in it and in the one after
Return lane    Acknowledgements in flight        Lost or malformed, received
Resets         Register-bus session counter      ``rst_tx_n``, ``rst_core_n``
=============  ================================  ==============================

A frame carries the session, the epoch, the offset, the count and whether its
last beat is the epoch-end record. A corrupted frame fails its CRC and is
dropped, so it is modeled as a lost frame. A malformed or cut acknowledgement
(bad type or check byte, ``ack_frame`` early, ``rst_ack_n``) is modeled as a
lost one, because the core only counts it. A late acknowledgement is one that
waits on the return lane while other events run.

2.2 Backup
----------

The backup is not part of the design, but the protocol depends on how it
behaves. The model's backup follows the rules below, and the testbench's
backup model must follow them too.

1. A frame of a session other than the backup's own is taken as newer. It
   drops every uncommitted beat, and the backup then expects epoch 0 of that
   session.
2. Sessions are compared for equality only. The lanes deliver frames in order
   and a core reset empties the log and the transmit path, so no frame of an
   earlier session follows one of a later session. An order by number would
   drop every frame after the 8-bit session wraps or software writes SESSION.
   The model has two sessions, for which its compare by number gives the same
   result.
3. Beats are accepted in order of offset. A frame whose offset is past the
   beats held is dropped, and beats already held are dropped.
4. An epoch is committed when its epoch-end record is accepted, and its
   acknowledgement is sent then.
5. A frame that holds the epoch-end record of the last committed epoch is
   acknowledged again. No other epoch is acknowledged again, so
   acknowledgements leave in the order of commit.
6. Any other frame is an error of the model.

2.3 Properties
--------------

The properties of the message model are listed below. An assertion or error
that fires ends the run with a trace.

==============================================  ===============================
Property                                        Meaning
==============================================  ===============================
Write released before its epoch was             A posted write leaves only
acknowledged                                    after the acknowledgement of
                                                its epoch took effect.
Acknowledgement of another epoch accepted       The core accepts an
                                                acknowledgement only for the
                                                draining epoch of its own
                                                session since its last reset.
Backup joins beats of two sessions, session     The backup never mixes beats
number reused                                   of two core sessions.
Epoch tag aliases                               No tag in the core, the link,
                                                the backup or the lane reaches
                                                the tag count in age.
Unexpected acknowledgement, frame of an epoch   Every message is expected by
the backup cannot expect                        the state that receives it, or
                                                ignored by a stated rule.
Tags of the store within the guard              The oldest write is at most
                                                the guard behind the open
                                                epoch.
Every epoch can be closed and acknowledged      Liveness. From every state,
                                                once faults stop, the open
                                                epoch can be closed and
                                                acknowledged and the store
                                                emptied.
Deadlock                                        Rumur's check that some event
                                                changes the state.
==============================================  ===============================

Faults stop at a rule of their own, after which frames and acknowledgements
are no longer lost and no reset occurs. The liveness property holds only in
states after that rule, so recovery must come from the protocol itself and
never from a reset.

Five covers must be hit: three epoch tags in the store, an acknowledgement
waiting for the end record, a resend while the acknowledgement is in flight,
an acknowledgement of the previous session on the lane, and a repeat of the
last acknowledgement on the lane.

2.4 Sizes
---------

The sizes below are the smallest at which the requests collide. A draining
epoch of three beats leaves the open epoch one free beat, so line credit, the
reserved end-record beat and the acknowledgement meet.

===========================  ===================  ===========================
Parameter                    Model                Design
===========================  ===================  ===========================
Epoch tag                    3 bits               8 bits
Close guard                  3 behind             127 behind
Sessions                     2 (one core reset)   8-bit counter
Log                          4 beats              3,072 beats
Lines per epoch              0 to 2, one beat     Any, 1 to 5 beats
Log beats per frame          1 to 2               1 to 7
Transmit FIFO                1 frame              16 flits, 2 frames
Frames on the link           2                    Length of the wire
Acknowledgements on the      2                    Length of the wire
lane
Posted-write store           3 writes             256 writes
===========================  ===================  ===========================

The guard scales with the tag width. At w bits, closes stop at 2^(w-1) - 1
behind, which is 127 at 8 bits and 3 at 3 bits.

2.5 What the message model leaves out
-------------------------------------

The transmit FIFO holds one frame instead of two. With two frames the model
found no error either, at 8,439,404 states, but it took 234 s, too near the
limit when the host is busy. The link and the FIFO together still hold three
frames, enough for a resend of the draining epoch to queue behind its first
copy.

The model also leaves out the following:

* records of more than one beat, pad records, flits and the CRC itself,
* the flush time and the overdue time, which may run out at any moment,
* bank conflicts and the idle cycle before the first read after a rewind,
* the configuration crossing and the order in which resets are released,
* an acknowledgement corrupted into another well-formed message,
* session numbers that wrap, and more than one core reset.

3 Pipeline model
================

3.1 Schedule
------------

The pipeline model (``model/murphi/commit_pipeline.m``) has one rule for a
``clk_core`` edge, in which every register takes its next value. A message on
the return lane, a return-lane reset and the framer's read of an epoch-end
record are rules of their own, so they fall between any two core edges. The
acknowledgement path follows the latency budget of the Nikau-CLE design plan
(section 3.4, Acknowledgement to release), as below.

=================  ============================================================
Cycle              Step
=================  ============================================================
``clk_ack``        Message checked, its session and epoch held, toggle
                   flipped
Core edge 1        First synchronizer stage, or edge 2 when it resolves late
Core edge 2        Second synchronizer stage
Core cycle 3       Edge detect, held message compared with the draining and
                   the last acknowledged epoch. The acknowledgement takes
                   effect at the end of this cycle if the end record was sent.
Core cycle 4       Staged head compared with the last acknowledged epoch and
                   loaded into the ``io_out`` register
=================  ============================================================

The head of the posted-write store is fetched as below. A pop or a head that
becomes complete in cycle t schedules the read for cycle t + 1.

=================  ============================================================
Cycle              Step
=================  ============================================================
t                  Head released, or last beat written. Read scheduled, and
                   ``io_in_ready`` loaded low for t + 1.
t + 1              All six SRAMs read. The input register holds its beat and
                   writes it in t + 2.
t + 2              Channel register loaded
t + 3              Staging register loaded
t + 4              Head staged and compared for release
=================  ============================================================

A beat accepted on ``io_in`` in cycle a is written in cycle a + 1, or in
a + 2 if a + 1 is a read cycle. The hub sees three cycles without a staged
head after each pop, and a write can be staged from the cycle after its last
beat is written.

3.2 Properties
--------------

The properties of the pipeline model are listed below. The return lane
carries the messages that the message model shows can arrive: the draining
epoch's acknowledgement once its end record has been read, a repeat of the
last epoch that the backup committed, a message of another session, and a
malformed one.

==============================================  ===============================
Property                                        Meaning
==============================================  ===============================
Write released before its epoch was             As in the message model.
acknowledged
Release rule matches every write                For every write in the store,
                                                the serial compare with the
                                                last acknowledged epoch agrees
                                                with whether its epoch was
                                                acknowledged.
Last acknowledged one behind the oldest         The last acknowledged register
unacknowledged                                  is always correct.
Epoch tag aliases                               As in the message model.
Close while an epoch drains                     At most one epoch drains.
Held acknowledgement overwritten before it      Every message is sampled once,
was sampled                                     with its own session and epoch.
Head read before its last beat was written,     The store is read and written
input register overwritten, posted-write store  only in the cycles given in
overflow                                        section 3.1.
Unexpected acknowledgement                      As in the message model.
Store drains and epochs close                   Liveness. From every state the
                                                store can empty with no epoch
                                                draining.
==============================================  ===============================

Four covers must be hit: two acknowledged epochs and the open one in the store
with none draining (the failing case of DR-6 in the Nikau-CLE design review),
four epoch tags in the store, an acknowledgement waiting for the end record,
and a close held back by the oldest tag.

3.3 Sizes
---------

The sizes of the pipeline model are given below.

===========================  ===================  ===========================
Parameter                    Model                Design
===========================  ===================  ===========================
Epoch tag                    3 bits               8 bits
Serial window                4                    128
Close guard                  3 behind             127 behind
Posted-write store           4 writes             256 writes
Beats per posted write       1 or 2               1 to 4
Core cycles between the      4 or more            10 or more
last beats of two messages
===========================  ===================  ===========================

A message is four beats on ``clk_ack`` (10 ns at 400 MHz), which is more than
ten cycles of ``clk_core`` at 943 ps. The model allows four, the fewest at
which the held message is still sampled safely.

3.4 What the pipeline model leaves out
--------------------------------------

The pipeline model leaves out the following:

* the data, strobes and addresses, and the beats of a write on ``io_out``,
  which leaves as one transfer,
* the log, the link and the backup, which the message model covers,
* the release order of the reset synchronizers and flops that start unknown,
  which the four-state simulation covers,
* protocol error counters, which count without changing the state.

4 Results
=========

The results of the runs behind this document are given below. Rumur
v2025.02.02 ran with 15 threads, with other jobs on the host. Run time varies
with the host's load, and most of it is the liveness proof.

================  ============  ===========  ==========  ==================
Model             States        Rules fired  Run time    Result
================  ============  ===========  ==========  ==================
Messages          5,235,544     31,165,620   109 to      No error, covers
                                             158 s       hit
Pipeline          503,068       5,856,474    39 to 62 s  No error, covers
                                                         hit
================  ============  ===========  ==========  ==================

5 Decisions
===========

The Nikau-CLE design plan leaves the points below open. The models take them
as follows, and ``cle_commit`` and ``cle_log_manager`` must implement them.

1. A core reset starts the open epoch at 0 and sets the last acknowledged
   epoch to 255, one behind it. With a reset value of 0, the serial compare
   takes the open epoch for acknowledged, and the first posted write of a
   session is released before any close. ``cle_commit`` holds the same state
   as a flag that no acknowledgement has taken effect, so in the block an
   acknowledgement of epoch 255 after a core reset is unexpected (interface
   datasheet, section 6.3), while the message model ignores it. The backup
   never sends one.
2. The end-sent flag is set when the framer reads the epoch-end record of the
   draining epoch, compared by tag, so a late copy of an older end record is
   ignored. A rewind leaves it set, and the acknowledgement's effect clears it.
3. The overdue time runs from each read of the draining epoch's end record by
   the framer. An overdue rewind stops it until the end record is read again.
4. An acknowledgement that takes effect while the reader is in the draining
   epoch moves the reader to offset 0 of the open epoch. The backup drops the
   beats it already holds.
5. A rewind or a skip waits until the frame being formed is complete. A
   reset of ``clk_tx`` drops that frame with the FIFO.
6. An acknowledgement is accepted in the edge-detect cycle and takes effect
   in the same cycle when the end-sent flag is set, otherwise in the cycle
   after the flag is set.
7. ``cap_close_ready`` and ``io_in_ready`` are registers loaded from next-state
   values. Loaded from the present draining flag, ``cap_close_ready`` accepts a
   second close in the cycle after a close. Without the low cycle for the
   release read, ``io_in_ready`` lets a beat overwrite the held input register.
8. The close guard reads an oldest-tag register, described in section 6.2.
9. The remaining beats of a posted write must not wait for
   ``cap_close_ready``. Once a write in progress reaches the guard, closes
   wait for its last beat.
10. The session counter is kept through ``presetn``, as in section 6.1.

6 Findings
==========

6.1 Session number reused after presetn
---------------------------------------

The session counter is kept in the ``pclk`` domain, outside the core reset,
but ``presetn`` returns the register-bus registers to their reset values. The
message model, with ``presetn`` clearing the counter, finds the trace below.

1. ``rst_core_n`` ends and session 1 starts. Its epoch 0 is closed, and the
   frame holding its epoch-end record is on the link.
2. ``presetn`` returns the counter to 0.
3. ``rst_core_n`` ends and session 1 starts again. Its epoch 0 is closed.
4. The backup receives the old frame, commits epoch 0 of session 1 and
   acknowledges it.
5. The core accepts the acknowledgement for its own draining epoch 0, which
   the backup never received. The log frees that epoch's beats and its posted
   writes are released.

To fix this, ``presetn`` must not return the session counter to a fixed value.
The counter keeps its value through ``presetn`` alone, and the end of every
core reset advances it, whether the core reset comes before or after
``presetn``. A core reset that overlaps ``presetn`` restarts the numbering,
and the backup must then be reset by the system, as at power-up.

6.2 Close guard blind to the oldest write
-----------------------------------------

Closes are blocked while the oldest tag in the store is 127 or more epochs
behind the open one. The only tag held in flops is that of the staged head,
and a guard that reads it alone is blind in two cases, each found by the
pipeline model.

* The oldest write is still arriving. Its first beat is accepted with the
  close of epoch E, and the hub holds back its last beat. A write that is not
  complete is never staged, so every later close is accepted. At 129 epochs
  behind, with no epoch draining, the serial compare takes E for an epoch not
  yet acknowledged, and at 256 the tag aliases.
* The head is being fetched. The store holds writes 127 behind the open
  epoch, and the acknowledgement of the draining epoch takes effect in the
  cycle in which the staged head is released. For the next three cycles no
  head is staged, ``cap_close_ready`` rises and a close is accepted. The
  oldest write is then 128 behind, and the next such close puts it at 129.

To fix this, the guard compares the open epoch with an oldest-tag register.
The register is loaded with the open epoch when a first beat enters an empty
store, and with the tag of each head as it is staged. It is kept while the
next head is fetched, because a popped write is never younger than the next,
and it is cleared when the store empties.

6.3 Rules the models need
-------------------------

Each rule below was replaced in its model by the variant given, and the
result is listed. Every one of the rules is therefore needed, and each trace
is a test case in section 7.

=================================  ===========================  ========  ========================
Rule                               Variant                      Model     Result
=================================  ===========================  ========  ========================
Core ignores acknowledgements of   Session not compared         Messages  Acknowledgement of
another session                                                           another epoch accepted
Backup acknowledges a repeat of    No repeat                    Messages  Liveness fails
its last committed epoch
Overdue rewind                     None                         Messages  Deadlock
Rewind after a reset of            None                         Messages  Deadlock
``clk_tx``
Close guard                        None                         Messages  Epoch tag aliases
Draining epoch held back           Open epoch held back only    Messages  Write released before
                                                                          its epoch was
                                                                          acknowledged
Backup expects epoch 0 of a new    Backup starts at the first   Messages  Frame of an epoch the
session                            frame's epoch                          backup cannot expect
Repeat of the last accepted        Counted as unexpected        Messages  Unexpected
acknowledgement ignored                                                   acknowledgement
Last acknowledged resets to 255    Resets to 0                  Pipeline  Release rule fails in
                                                                          the first cycle
``cap_close_ready`` from the next  From the present draining    Pipeline  Close while an epoch
state                              flag                                   drains
``io_in_ready`` low for the read   Not lowered                  Pipeline  Input register
                                                                          overwritten
Oldest-tag register                Staged head, with or         Pipeline  Release rule fails
                                   without the arriving write
Guard at most 128 behind           129 behind                   Pipeline  Release rule fails
Four core cycles between messages  Three                        Pipeline  Held acknowledgement
                                                                          overwritten
=================================  ===========================  ========  ========================

6.4 Rules the models do not need
--------------------------------

An acknowledgement takes effect only once the framer has read its epoch's end
record, but this wait never changes an outcome. With it taken out, the message
model passes with the same 5,235,544 states, and the pipeline model finds no
error, though its cover of the wait is then not hit. Acknowledgements reach the
core in the order in which the backup commits, and the backup commits an epoch
only after the framer has sent its end record. The wait only delays an
acknowledgement whose crossing is faster than the crossing of the end-sent
report. The rule is kept, because it costs one flag and holds back any
acknowledgement that cannot be genuine.

The guard has one epoch of margin. At 3-bit tags a guard of 4 passes and 5
fails, which is 128 and 129 at 8 bits.

Four core cycles between messages are needed only because the first
synchronizer stage can resolve a cycle late. Without that cycle, three pass.

7 Test cases
============

The test cases below come from the counterexamples of section 6. Each is
written for the self-checking testbench, with its backup model following
section 2.2.

.. list-table:: Test cases from the models
   :header-rows: 1
   :widths: 24 38 38

   * - Name
     - Stimulus
     - Expected outcome
   * - ``session_after_preset``
     - ``rst_core_n``, one epoch closed, its acknowledgement held back in the backup model. ``presetn`` alone, then ``rst_core_n`` and a close. The held acknowledgement is then sent.
     - The second reset gives a session number not seen before. The held acknowledgement is ignored without a protocol error, and no write is released until the new epoch's own acknowledgement.
   * - ``write_open_across_closes``
     - First beat of a two-beat posted write accepted with a close, ``io_in_valid`` low before its last beat. Epochs closed and acknowledged without pause.
     - ``cap_close_ready`` stays low from the close that puts the write 127 behind the open epoch until its last beat is accepted. The write is then released first, in order.
   * - ``close_during_head_fetch``
     - Writes of one epoch 127 behind the open epoch, ``io_out_ready`` raised in the cycle in which the acknowledgement takes effect, ``cap_close_valid`` held high.
     - No close is accepted while a write 127 or more behind remains, including the three fetch cycles after each pop.
   * - ``three_tags_release``
     - Epoch 5 acknowledged with 200 writes to release and ``io_out_ready`` throttled. Epoch 6 closed and acknowledged while about 100 remain, writes of epoch 7 arriving.
     - Writes leave in arrival order. None of epoch 6 leaves before its acknowledgement, and none of epoch 7 before its own.
   * - ``first_write_after_reset``
     - ``rst_core_n``, then posted writes of epoch 0 and no close.
     - ``io_out_valid`` stays low.
   * - ``close_held_high``
     - ``cap_close_valid`` held high through a close and its acknowledgement.
     - ``cap_close_ready`` is low in the cycle after the close, and each close writes one epoch-end record.
   * - ``read_cycle_yield``
     - ``io_in_valid`` held high with multi-beat writes while the store releases.
     - ``io_in_ready`` is low in each release read cycle, and every beat is stored once.
   * - ``ack_back_to_back``
     - A repeat of the last acknowledgement followed at once by the draining epoch's acknowledgement, ``ack_frame`` on every fourth beat.
     - The repeat is ignored and not counted. The second takes effect.
   * - ``ack_lost``
     - The backup model drops the draining epoch's acknowledgement, and in a second run sends it with a bad check byte.
     - Overdue flag and interrupt, the epoch resent from offset 0, acknowledged again and its writes released. The bad check byte is counted as malformed.
   * - ``ack_during_resend``
     - Overdue time shorter than the round trip, so that the resend starts before the acknowledgement arrives.
     - The acknowledgement takes effect, the reader moves to the open epoch, and the repeat that follows is ignored.
   * - ``tx_reset_in_frame``
     - ``rst_tx_n`` in the middle of a frame of the draining epoch.
     - Frames restart at offset 0 of the draining epoch. The backup model holds every beat once and acknowledges.
   * - ``old_session_ack``
     - ``rst_core_n`` while an epoch drains, then the backup model acknowledges that epoch.
     - Ignored without a protocol error, and nothing released. Epoch 0 of the new session is acknowledged after its own frames.
   * - ``new_session_first_lost``
     - After ``rst_core_n``, the frames of epoch 0 are dropped and those of epoch 1 arrive first.
     - The backup model waits for epoch 0 and acknowledges it after the overdue resend, then epoch 1.
   * - ``frame_lost_in_epoch``
     - One frame in the middle of an epoch dropped.
     - The backup model drops the later frames of the epoch. The epoch is acknowledged after the overdue resend.
