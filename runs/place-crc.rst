=============================================
place-crc: first placement of the full design
=============================================

The first placement of the full RTL (SLICES = 8) reached detailed placement,
and timing repair after scan insertion started from a worst slack of more
than two transmit periods. The repair log's first line reads::

   0* | ... | -2582.465 | -2368251.8 | -5848671.0 | 10905 | u_framer.crc\[20\]$_DFF_P_/D

By unit, the report gave the worst endpoints below.

============  ===========  =========
Unit          Worst, ps    Endpoints
============  ===========  =========
u_framer      -2,217       64
top           -992         799
u_compressor  -813         45
u_sts_core    -419         151
============  ===========  =========

Cause. ``cle_crc32`` computed the next CRC state with a loop of 128 serial
bit steps, which synthesis kept as a chain of dependent XOR stages. The
compressor's fit flags and the status crossing were long for reasons that
their owners fixed before the next run.

Fix. The CRC masks are now built at elaboration from the same serial step,
and each output bit is the parity of its own input set, a tree of depth 8
(commit 432da14); 2,000 random words give the same state as the serial form.
The framer was not on the list of failing units in the next placement.

Not checked in this run: hold, routing, power.
