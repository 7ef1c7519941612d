=======================================================================
far-leaves: far sink groups fed from near them (77b98ad), not merged
=======================================================================

Cause, read on release-1.1's final database at SS (runs/release-1.1.rst):
the clock-tree check failed on 16 registers only. Behind the compressor's
two stage gates, eight ``slice_epoch`` and eight ``u_compressor.epoch_at``
registers reached 377.5 and 356.4 ps; every other ``clk_core`` register was
at 349.1 ps or earlier, and without these 16 the skew would have been
61.4 ps at SS and 54.8 ps at FF. Each group had been split off its leaf by
the tree stage's far-sink rule (a buffer of the leaf's size beside sinks
more than 60 um from their leaf buffer, fed from the leaf's input net), but
that net's driver stood across the die: ``clkbuf_1_1_0_clk_drive_net_65``
at x = 66.5 um fed ``clk_feed_4`` at x = 193.5 um over 127 um of wire, 83 ps
and 179 ps of slew at SS. A third group, two capture epoch registers
behind the capture field gate, was fed the same way over 130 um
(349.1 ps). Placement estimates hid it: on ``5_cts.odb`` the stage-1 branch
spread 32.7 ps.

Fix (flow/cts.tcl, branch far-leaves, 77b98ad): once the clock arrivals
exist at the tree stage, a split group whose feed stands more than 60 um
away is fed from the net of its own branch (up to its gate, the free tap or
the clock port) that stands within 60 um of it and reaches it latest
without passing its leaf's input, through a tap buffer and delay cells.

It ran at 8 threads from a copy of release-1.1's placed database (the
stages before the tree unchanged), through the tree, global route, route,
the ECO, fill, views and ``make signoff`` (sign-off at 6 jobs).

Tree stage log::

   FLW-0063 clk_feed_4: fed from clk_drive_net_65 over 3 cells, not from 131 um
   FLW-0063 clk_feed_5: fed from clk_drive_net_66 over 3 cells, not from 131 um
   FLW-0063 clk_feed_9: fed from clk_drive_net_83 over 3 cells, not from 137 um
   (and four more; two groups had no net of their branch near enough and
   kept their feed, one of them on clk_ack)
   FLW-0072 7 of 11 far groups fed from near them

.. image:: far-leaves.png
   :width: 640

Clock tree, own check on the final database with its SPEF:

=======================================  ===============  ===============
Figure                                   release-1.1      far-leaves
=======================================  ===============  ===============
clk_core skew at SS (80 allowed)         89.8 ps          66.9 ps
clk_core insertion at SS (350 allowed)   377.5 ps         354.9 ps
clk_core skew at FF                      80.6 ps          55.9 ps
clk_tx insertion at SS (350 allowed)     330.0 ps         377.6 ps
Registers over 350 ps at SS              16               136
=======================================  ===============  ===============

The three groups now lie inside their branches (compressor stage 1:
307.0 to 349.2 ps, stage 0: 307.2 to 328.5 ps, capture field gate: 307.9 to
340.3 ps), so both skews meet their limit. The insertion is now set by the
bulk of the tree: 136 registers in several branches end between 350 and
354.9 ps, the latest (``select_addr[5]``) behind a clock-repair buffer that
the ECO added at a leaf whose pins were over 55 ps. ``clk_tx`` got later
through the ECO's full reroute, not through the tree, which is the same
as release-1.1's: the path to ``cfg_tx_hold`` has the same cells, and its
port net and its 100 um net ahead of the delay chain came out slower (the
first buffer's input at 84.9 ps of slew against 64.4 ps, the chain's input
at 160.7 against 127.3 ps).

Sign-off (``signoff run``, without the views of this run committed):
SIGNOFF FAIL::

   FAIL  rebuilt      the committed views are release-1.1's (expected)
   FAIL  electrical   12 pins over the slew limit at every corner, worst
                      _54703_/B1 365.2 ps at SS (320 allowed): net2479, driven
                      by a global-route repair buffer 93 um from four of its
                      seven loads; the ECO's last swaps left it
   FAIL  slack        hold -6.7 ps at FF, cap_addr[1] to capture_addr[1], 17
                      input endpoints; setup met (+1.5 ps at SS)
   PASS  every other check (27 passed; not applicable: frozen, antenna,
         levels, faults)
   SIGNOFF FAIL nikau_cle (not signed off): 27 passed; failed: slack,
         electrical, rebuilt

Own checks (``make -k checks`` in the same make)::

   PASS four_state, scan_shift (28 chains, 481 flops at most)
   FAIL clock_tree   SS: insertion 354.9 ps, clk_tx 377.6 ps (skew 66.9 ps met)
   PASS clock_tree   FF: skew 55.9 ps, insertion 256.0 ps
   PASS lane_spread  SS: 52.1 to 54.9 ps per lane, 58.3 ps lane to lane
   FAIL idle_power   27.07% (4.893 mW idle, 18.079 mW full)
   PASS slvt_share (3.84%), utilization (50.11%), timing_model

The slew net was already at 336.7 ps at SS on the route before the ECO
(its extracted parasitics); the ECO's design repair reported no slew
violation left, yet the final netlist has the net as it was, one buffer
driving all seven loads. Design repair presumably judged it on an
estimate, as the README lists for a scan flop's net; that was not read
further.

The ECO padded the input paths in two rounds and left 10 of them missing
hold in its own timing, as in release-1.1, where sign-off then passed by
1.7 ps; here the final route took 6.7 ps more. Both misses are of the ECO's
closure on a route that differs from the one it repaired, not of the tree.

Outcome: the change fixes the skew at its cause but does not close; it is
not merged, so main's flow stays release-1.1's, which passes sign-off. The
branch far-leaves (77b98ad) and this run's build are kept for the next
attempt, which is the ECO's closure of slew and input hold on this route
and the insertion that the bulk of the tree and the ``clk_tx`` trunk take in
the ECO's reroute.
