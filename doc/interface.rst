=============================
Nikau-CLE interface datasheet
=============================

Nikau-CLE (level ``nikau_cle``) is the checkpoint log engine of one
memory-controller pair in the memory hub. It compresses each dirty line that
the hub writes back, appends it as a record to a 48 KiB log, and streams the
log to the backup over four source-synchronous lanes. Posted I/O writes are
held with the epoch in which they arrived and are released in order once the
backup has acknowledged that epoch. The behavior at the ports and registers
is given below in enough detail to verify the block.

1 Clocks and resets
===================

1.1 Clocks
----------

The four clocks are asynchronous to each other. Every port belongs to one
clock, as the table gives.

============  ================  ==========  =======================================
Clock         Frequency         Period      Ports
============  ================  ==========  =======================================
``clk_core``  1.06 GHz          0.943 ns    ``cap_*``, ``io_in_*``, ``io_out_*``
``clk_tx``    800 MHz           1.25 ns     ``linkN_*`` (through ``linkN_clk``)
``clk_ack``   400 MHz           2.5 ns      ``ack_data``, ``ack_frame``
``pclk``      100 MHz           10 ns       APB, ``irq``
============  ================  ==========  =======================================

Every input is sampled, and every output changes, at the rising edge of its
clock. The lane clocks ``link0_clk`` to ``link3_clk`` are ``clk_tx`` forwarded
inverted.

1.2 Resets
----------

The four resets are active low and may be asserted at any time, without a
clock. Each is released into its domain by a reset synchronizer, so the logic
leaves reset on the second rising edge of its clock after the pin rises. A
reset of the core domain also resets the transmit and return-lane domains.
While the logic behind a port is in reset, the port accepts nothing.
``cap_ready``, ``cap_close_ready``, ``io_in_ready`` and ``io_out_valid`` are
then low, and an APB access is held with ``pready`` low. The effect of each
reset alone is given below.

=================  ======================================================================
Reset              Effect of this reset alone
=================  ======================================================================
``rst_core_n``     The core, transmit and return-lane domains are reset. The log and the
                   posted-write store are emptied, and the open and draining epochs are
                   lost. The open epoch restarts at 0. The lanes send idle flits from the
                   first rising edge of ``clk_tx`` after the pin falls, as for
                   ``rst_tx_n``. The APB registers keep their values. When the reset
                   ends, SESSION advances by one and the configuration is sent to the
                   core again, which takes the new session with it. The capture and
                   posted-write ports stay not ready until that configuration has
                   arrived, at most 12 ``pclk`` cycles after the pin rises. The core
                   counters restart at zero.
``rst_tx_n``       The lanes send idle flits while in reset, and the frame in progress is
                   cut, without its CRC flit. The core side empties the transmit FIFO and
                   holds the log reader. After the reset the reader rewinds to the first
                   beat of the oldest unacknowledged epoch and sends everything again
                   from there. The transmit configuration is sent again, no frame is
                   started before it has arrived, and FRAME_COUNT restarts at zero. The capture and posted-write ports are
                   not affected.
``rst_ack_n``      A message in progress on the return lane is dropped, and messages that
                   end during the reset are lost. The core side of the acknowledgement
                   crossing is held in reset with it. A lost acknowledgement of the
                   draining epoch is recovered by the overdue resend (section 6.3).
``presetn``        The registers but SESSION return to their reset values, which keep
                   the engine running. SESSION keeps its value, and the core keeps its
                   session until its own next reset. One that begins after ``presetn``
                   has risen, however soon, advances SESSION past it; one that overlaps
                   ``presetn`` is a restart (below). The configuration, with the
                   counters' clear request, is sent again to the core and transmit
                   domains, so every counter reads zero afterwards.
=================  ======================================================================

A core reset that overlaps an APB reset is a restart of the whole engine, and
only a restart returns SESSION to 0. With no write to SESSION, SESSION and the
core's session are then 0 or 1. The
session number may therefore repeat one used before, and the backup must be
reset with it, as at power-up.

1.3 First cycle after a reset
-----------------------------

An access presented in the first cycle after a reset pin rises is not lost.
On the capture and posted-write ports, valid must be held until ready, as
always. Ready rises once the configuration has been loaded after a core reset,
and is unaffected by the other resets. On APB, ``pready`` is low while the APB
logic is in reset and in the cycle after, so the access completes at the fourth
``pclk`` edge after ``presetn`` rises at the earliest. On the return lane, a
message whose first beat arrives before the ``clk_ack`` domain has left reset
(the first two ``clk_ack`` edges after ``rst_ack_n`` rises) is dropped.

2 Capture port
==============

2.1 Signals
-----------

The hub hands each dirty line to the engine on the capture port, west edge.

=====================  ===  =======  ==========================================
Signal                 Dir  Width    Meaning
=====================  ===  =======  ==========================================
``cap_valid``          in   1        A line is offered
``cap_ready``          out  1        The engine accepts a line (a register)
``cap_data``           in   512      The 64-byte line, byte k in bits 8k+7..8k
``cap_addr``           in   46       Line address (byte address / 64)
``cap_close_valid``    in   1        The hub asks to close the open epoch
``cap_close_ready``    out  1        A close is accepted (a register)
=====================  ===  =======  ==========================================

A line is accepted at a rising edge with ``cap_valid`` and ``cap_ready`` both
high, and a close likewise with ``cap_close_valid`` and ``cap_close_ready``.
While valid is high and ready is low, the hub keeps the line or close on the
port.

2.2 Admission
-------------

The block is built with four compressor slices (SLICES = 4), so a line takes
two core cycles. ``cap_ready`` is low in the cycle after each accepted line,
and a burst enters at one line every two cycles until the log fills. (With
SLICES = 8 a line could be accepted in every cycle.) The log never overflows,
because lines are admitted by credit. ``cap_ready`` is high only while the
free log space covers five beats for every line in flight, one for every close
in flight, five for the next line and one for an epoch-end record.
``cap_close_ready`` is
high only while no epoch is draining, the oldest epoch tag in the posted-write
store is less than 127 epochs behind the open epoch, and one free beat remains
for the epoch-end record. It is low in the cycle after an accepted close. An
epoch larger than the free log stalls the capture port until the hub closes
the epoch, and the close always finds its reserved beat.

A line and a close accepted in the same cycle both belong to the closing
epoch, and the line's record is written before the epoch-end record. A close
accepted alone is written behind every line accepted before it.

3 Records
=========

3.1 Encodings
-------------

Each line is stored as the smallest of the encodings below. The line is read
as eight 8-byte words (w0 to w7, little-endian). For a base-delta encoding with
base size B and delta size D (in bytes) the line is split into 64/B words of B
bytes, the base is word 0, and each delta is the word minus the base, modulo
2 to the power 8B. The encoding fits when every delta, read as a signed B-byte
number, lies in the signed range of D bytes. The table lists the encodings in
order of preference. The first that fits is chosen, so the smallest payload
wins and a tie goes to the earlier row.

=====  ===================  ==============  ==========================
Code   Encoding             Payload beats   Fits when
=====  ===================  ==============  ==========================
0      Zero line            0               all 64 bytes are zero
1      Repeated value       1               w0 = w1 = ... = w7
2      Base 8, delta 1      1               B = 8, D = 1
3      Base 8, delta 2      2               B = 8, D = 2
4      Base 4, delta 1      2               B = 4, D = 1
5      Base 8, delta 4      3               B = 8, D = 4
6      Base 4, delta 2      3               B = 4, D = 2
7      Base 2, delta 1      3               B = 2, D = 1
8      Uncompressed         4               always
=====  ===================  ==============  ==========================

3.2 Payload
-----------

The payload is a string of bytes, padded with zero bytes to whole 16-byte
beats. Payload beat j holds payload bytes 16j to 16j+15, byte 16j+m in beat
bits 8m+7..8m. The layouts are given below.

==================  ===========================================================
Encoding            Payload bytes
==================  ===========================================================
Repeated value      w0 in bytes 0 to 7
Base B, delta D     The base in bytes 0 to B-1, then delta j (j = 0 to 64/B-1,
                    delta 0 included) in D bytes at byte B + j*D, little-endian
Uncompressed        The line in bytes 0 to 63, so payload beat j is
                    ``cap_data[128j+127:128j]``
==================  ===========================================================

3.3 Header
----------

Every record starts with a 16-byte header beat. A line record has 0 to 4
payload beats after it, and an epoch-end record and a pad record have none.
The header fields are listed below, and all other bits are zero.

==========  ===========================================================
Bits        Field
==========  ===========================================================
1:0         Record type (0 line, 1 epoch end, 2 pad)
5:2         Encoding code (line records)
8:6         Payload beats (line records)
23:16       Epoch number, in a pad record the epoch of its frame
77:32       Line address (line records)
43:32       Log beats of the epoch before this record (epoch-end records)
==========  ===========================================================

4 Log and frames
================

4.1 Log
-------

The log is a ring of 3,072 beats in twelve 256x128 SRAM banks. Beat i lies in
bank i mod 12 at address i div 12. Records are written in order of acceptance,
and every beat is kept until its epoch has been acknowledged. The capacity is
shared by the open epoch and the draining one.

4.2 Frames
----------

The log reader forms frames in ring order. A frame holds beats of one epoch
only, with ``count`` (1 to 7) log beats followed by 7 - ``count`` pad records.
A frame with seven log beats is started as soon as seven beats of its epoch
are in the log. A shorter frame is sent when the epoch's end record is among
the waiting beats, or when a partial frame has waited FLUSH core cycles
(section 8), counted from the later of the write of its first beat and the end
of the frame formed before it. The epoch-end record is therefore always the
last log beat of its frame. Log beats are numbered within their epoch from 0,
and the offset of a frame is the number of its first log beat.

4.3 Resend
----------

The reader rewinds to the first beat of the oldest unacknowledged epoch (the
draining epoch if there is one, else the open epoch) after a reset of
``clk_tx`` alone, and when the acknowledgement of the draining epoch is
overdue (section 6.3). From there it sends every beat again in ring order,
including beats of the open epoch that were sent before. Frames of a resend
may group beats differently from the first time, so the backup must accept
beats by offset. It takes the beats of a good frame that follow the beats it
holds, and drops those it already holds. An acknowledgement that takes effect
during a resend of the draining epoch moves the reader to the first beat of
the open epoch. The frame then in progress is completed with pad records in
place of its remaining log beats, and keeps the offset and count with which
it started. Frames of an epoch that the backup has acknowledged carry nothing
that it needs, and it drops them whole.

5 Transmit lanes
================

5.1 Signals and pin order
-------------------------

The link leaves at the east edge in PHY lane order, lane 0 southmost. Each
lane is a source-synchronous group of 34 pins, listed below.

==================  ===  =====  ===============================================
Signal              Dir  Width  Meaning
==================  ===  =====  ===============================================
``linkN_data``      out  32     Flit bits 32N+31..32N
``linkN_frame``     out  1      High on the first flit of a frame
``linkN_clk``       out  1      ``clk_tx`` forwarded inverted, center-aligned
==================  ===  =====  ===============================================

One flit of 128 bits leaves in every ``clk_tx`` cycle, on all four lanes
together. Data and frame change after the rising edge of ``clk_tx``, and the
rising edge of ``linkN_clk`` lies in the middle of each flit. At the pins,
data and frame are valid at least 430 ps before and 430 ps after each rising
edge of their lane clock. The lane clocks run whenever ``clk_tx`` runs, also
at idle.

5.2 Flits
---------

The link carries the three kinds of flit listed below. A frame is seven frame
flits (log beats and pads, section 4.2) followed by one CRC flit, on eight
consecutive cycles, and the next frame may follow at once. Between frames the
link sends idle flits.

===========  ============================================  ===========
Flit         Content                                       Frame bits
===========  ============================================  ===========
Frame flit   A log beat or a pad record header             high on the first, else low
CRC flit     See below                                     low
Idle flit    0x3C3CC3C3 on every lane                      low
===========  ============================================  ===========

The CRC flit holds the fields below, and all other bits are zero.

==========  ===========================================================
Bits        Field
==========  ===========================================================
31:0        CRC-32
43:32       Offset, the epoch-relative number of the frame's first log beat
46:44       Count, the number of log beats in the frame (1 to 7)
55:48       Epoch of the frame's beats
63:56       Session
==========  ===========================================================

The CRC-32 is that of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final inversion), computed over 124 bytes: the seven frame
flits in order, each as 16 bytes with byte k taken from flit bits 8k+7..8k,
and then CRC-flit bits 127..32 as 12 bytes in the same order. The value is the
one that zlib's ``crc32`` returns for those bytes, with its bit i in CRC-flit
bit i.

5.3 Throughput
--------------

A started frame is never interrupted, so while frames wait, the link carries
exactly one frame or CRC flit per ``clk_tx`` cycle, which drains 0.7 log beats
per nanosecond.

6 Epochs and acknowledgements
=============================

6.1 Epochs
----------

Exactly one epoch is open. An accepted close makes it the draining epoch and
opens the next one (epoch numbers count modulo 256 from 0 after a core reset).
At most one epoch drains at a time. A close is not accepted again until the
draining epoch's acknowledgement has taken effect.

6.2 Return lane
---------------

The backup acknowledges an epoch with a message of four beats on the return
lane, one beat per ``clk_ack`` cycle, valid from 300 ps to 1,100 ps after the
rising edge of ``clk_ack`` at the pins. ``ack_frame`` is high on the first beat
and marks the start of a message, and it is low between messages. The beats
are listed below.

=====  ===========================================================
Beat   ``ack_data``
=====  ===========================================================
0      Type, 0xA5
1      Session
2      Epoch
3      Check, 0x5A XOR type XOR session XOR epoch
=====  ===========================================================

A message with a wrong type or check byte, or with ``ack_frame`` high on beat
1, 2 or 3, is malformed. Such a message still takes its four beats, and the
lane then waits for ``ack_frame`` again. A malformed message counts in
MALFORMED_COUNT and raises PROTOCOL.

6.3 Acceptance
--------------

The outcome of every well-formed message is given below, in order of
precedence.

===========================================================  ======================================
Message                                                      Outcome
===========================================================  ======================================
Session differs from the core's session, or the core has     Ignored
not loaded its session since a core reset
Same session, draining epoch, a copy already accepted        Ignored
Same session, epoch whose acknowledgement last took effect   Ignored
Same session, epoch is the draining epoch                    Accepted, and takes effect once the
                                                             framer has read the epoch's end record
                                                             from the FIFO (at once if it already
                                                             has)
Same session, any other epoch                                Unexpected, counted in
                                                             UNEXPECTED_COUNT and raises PROTOCOL
===========================================================  ======================================

The draining epoch's acknowledgement therefore takes effect, and counts in
ACK_COUNT, once. After a core reset no acknowledgement has taken effect, so an
acknowledgement of epoch 255 is unexpected.

Every well-formed message counts in MESSAGE_COUNT. When an acknowledgement
takes effect, the draining epoch's log beats are freed, ACK_COUNT counts, and
ACKED is raised. The acknowledgement is overdue when it has not taken effect
ACK_TIMEOUT core cycles after the framer read the epoch's end record. The
reader then rewinds (section 4.3), RESEND_COUNT counts, OVERDUE is raised, and
the timer starts again when the end record is read again.

7 Posted writes
===============

7.1 Input
---------

Posted I/O writes arrive on the north edge on the signals below. A write is
one to four 16-byte beats, each with its byte strobes.

==================  ===  =====  ===============================================
Signal              Dir  Width  Meaning
==================  ===  =====  ===============================================
``io_in_valid``     in   1      A beat is offered
``io_in_ready``     out  1      The beat is accepted (a register)
``io_in_data``      in   128    Beat data
``io_in_strb``      in   16     Byte strobes, bit k for byte k
``io_in_addr``      in   44     Beat address (byte address / 16), first beat
``io_in_last``      in   1      Last beat of the write
==================  ===  =====  ===============================================

A write ends at the beat with ``io_in_last`` high, or at its fourth beat
whatever ``io_in_last`` says. Its address is that of its first beat, and the
address of later beats is not used. The write belongs to the epoch that is
open when its first beat is accepted. A first beat accepted in the same cycle
as a close belongs to the closing epoch. The store holds 256 writes.
``io_in_ready`` is low while the store is full, and for one cycle in each
release read.

7.2 Release
-----------

Writes leave in the order in which they arrived. The oldest write is released
once its epoch is neither the open epoch nor the draining one, that is, once
its epoch's acknowledgement has taken effect. Writes of several acknowledged
epochs can wait in the store at once. Released writes leave on the signals
below.

==================  ===  =====  ===============================================
Signal              Dir  Width  Meaning
==================  ===  =====  ===============================================
``io_out_valid``    out  1      A released beat is offered (a register)
``io_out_ready``    in   1      The hub takes the beat
``io_out_data``     out  128    Beat data
``io_out_strb``     out  16     Byte strobes as received
``io_out_addr``     out  44     First beat address plus the beat number
``io_out_last``     out  1      Last beat of the write
==================  ===  =====  ===============================================

A beat leaves at a rising edge with ``io_out_valid`` and ``io_out_ready``
high, and until then it stays on the port. The beats of one write leave in
order, with no other write between them.

7.3 Acknowledgement to release
------------------------------

The time from the ``clk_ack`` edge that samples the last beat of an
acknowledgement to the ``clk_core`` edge at which the hub first samples
``io_out_valid`` high for a write of that epoch is at most 2 ``clk_ack`` plus
11 ``clk_core`` cycles (15.373 ns), when the framer had already read the
epoch's end record and the oldest write in the store is of that epoch.

8 Registers
===========

8.1 Bus
-------

The registers sit behind an APB slave on ``pclk`` with 12-bit addresses and
32-bit data. An access takes place in the cycle with ``psel``, ``penable`` and
``pready`` high, and ``pready`` is low only while the APB logic is in reset and
in the cycle after. An access to an address not listed, or a write to a
read-only register, completes with ``pslverr`` high, reads 0 and changes
nothing. ``irq`` is high while any bit of IRQ_STATUS is set whose IRQ_ENABLE
bit is set.

8.2 Map
-------

The registers are listed below, with their reset values. Status and counters
are copied from their own domains, and a read returns values at most 12
``pclk`` cycles old. While the core is in reset, STATUS, OCCUPANCY and the
counters keep the last copy from before the reset, as FRAME_COUNT does through
a reset of ``clk_tx`` alone. That copy can be read up to 12 ``pclk`` cycles
after the reset pin rises.

======  ================  ======  ==============  ============================================
Offset  Name              Access  Reset           Fields
======  ================  ======  ==============  ============================================
0x000   ID                RO      0x4E4B4301      Block identifier
0x004   CTRL              RW      0               [0] TX_HOLD, the framer starts no new frame.
                                                  [1] CLEAR, write 1 to clear every counter,
                                                  reads 0.
0x008   FLUSH             RW      64              [7:0] core cycles a partial frame may wait,
                                                  0 for no timed flush
0x00C   ACK_TIMEOUT       RW      2048            [15:0] core cycles until an acknowledgement
                                                  is overdue, 0 for never
0x010   SESSION           RW      0               [7:0] session number. It advances by one when
                                                  a core reset ends, and returns to 0 only at a
                                                  restart (section 1.2). The core takes it only
                                                  at its first configuration after a core reset.
0x014   IRQ_ENABLE        RW      0               [0] ACKED, [1] OVERDUE, [2] PROTOCOL
0x018   IRQ_STATUS        W1C     0               [0] ACKED, [1] OVERDUE, [2] PROTOCOL
0x01C   STATUS            RO      0               [7:0] open epoch, [8] draining.
                                                  [9] overdue, set when the draining epoch's
                                                  acknowledgement becomes overdue, cleared
                                                  when an acknowledgement takes effect or at
                                                  a core reset.
                                                  [10] core status valid, set by the first
                                                  status copy after ``presetn``.
                                                  [23:16] core session
0x020   OCCUPANCY         RO      0               [11:0] log beats held, [24:16] writes held
0x024   LINE_COUNT        RO      0               Lines accepted
0x028   ACK_COUNT         RO      0               [15:0] acknowledgements taken effect
0x02C   RESEND_COUNT      RO      0               [15:0] overdue resends
0x030   MESSAGE_COUNT     RO      0               [15:0] well-formed messages
0x034   MALFORMED_COUNT   RO      0               [15:0] malformed messages
0x038   UNEXPECTED_COUNT  RO      0               [15:0] unexpected acknowledgements
0x03C   FRAME_COUNT       RO      0               Frames sent
======  ================  ======  ==============  ============================================

A write to FLUSH, ACK_TIMEOUT or CTRL takes effect in the core or transmit
domain at most 8 ``pclk`` cycles after the access completes. A write to
SESSION changes the register at once but reaches the core only after its next
reset, because the session of a running core never changes. The core's
session can be read in STATUS. IRQ_STATUS bits are set when a new status copy
shows the matching counter changed, except for the first copy after a core
reset and a change caused by a clear. A bit that is set in the same cycle as a
write of 1 to it stays set.

9 Scan
======

The scan ports ``scan_en``, ``scan_mode`` and 28 chains (``scan_in[27:0]``,
``scan_out[27:0]``) sit on the south edge. In functional mode both enables are
low. In shift mode (``scan_mode`` high) every clock runs at 200 MHz, every
clock gate is enabled, and the reset synchronizers pass their pins through.
Each chain stays in one clock domain, and synchronizer and reset-synchronizer
flops are not scanned. The chain order is written by the flow.

10 Where requests meet
======================

The table lists every place where two requests can meet on one resource, with
the outcome.

=============================================  ===============================================
Case                                           Outcome
=============================================  ===============================================
Line and close in one cycle                    Both accepted if ready. The line belongs to the
                                               closing epoch, and its record precedes the
                                               epoch-end record.
Posted write's first beat and a close in one   The write belongs to the closing epoch
cycle
Release read and a posted-write beat           The release read wins. ``io_in_ready`` is low
                                               in that cycle, decided a cycle ahead.
Log reader and a record write on one bank      The reader wins. The beat waits one cycle in
                                               the bank's holding register, and the record is
                                               not sent before all its beats are written.
Close with the log full to the reserved beat   Accepted, and the epoch-end record takes the
                                               reserved beat
Acknowledgement during a resend of its epoch   Takes effect, and the reader moves to the open
                                               epoch
Acknowledgement before the end record was      Held until the framer reads the end record,
read by the framer                             then takes effect
Repeat of the last acknowledgement             Ignored
Acknowledgement of another session             Ignored
Malformed message                              Counted, PROTOCOL raised, no other effect
Reset of one domain in mid-traffic             As in section 1.2
Access in the first cycle after a reset        As in section 1.3
APB write of 1 to an IRQ_STATUS bit that is    The bit stays set
set in the same cycle
Software write to SESSION as a core reset      The written value wins
ends
=============================================  ===============================================

11 Performance figures
======================

The sustained workload of the testbench reports the two figures below. Each
counts only what is seen at the ports.

==========================  ======================================================  ========
Figure                      Definition                                              Limit
==========================  ======================================================  ========
``link_flits_per_cycle``    Frame and CRC flits per ``clk_tx`` cycle, over the      1.0 min
                            window from the first flit of the run's first frame
                            until the hub stops offering lines, during which the
                            log holds beats not yet sent
``ack_release_ns``          Largest time of section 7.3 over the run                15.373 max
==========================  ======================================================  ========
