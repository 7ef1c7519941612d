==========================================================
make-1: ``make signoff`` from a clean checkout, in one piece
==========================================================

A clean checkout of commit 5a21aad, with an empty build folder, ran::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

which rebuilt every result from the sources (synthesis, floorplan, power
grid, placement with scan, clock trees, repair, global route, detailed
route, fill, extraction and GDS), then ran sign-off and the project's own
checks on the final database. Nothing was run by hand. The flow ran at 8
threads. The checkout stood in a folder of its own, beside which there is no
folder of locked limits, so sign-off's ``lock`` check reported N/A in this
run; the lock is compared in the project's own checkout.

.. image:: make-1.png
   :width: 640

Stage times, from the flow's logs (FLW-0090):

=============  ========
Stage          Time
=============  ========
1_synth        51 s
2_floorplan    7 s
3_pdn          61 s
4_place        163 s
5_1_tree       113 s
5_cts          531 s
6_1_grt        872 s
6_2_route      1,757 s
fill, final    about 3 minutes
sign-off       1,593 s at 6 cores
=============  ========

The flow repeats exactly at a fixed thread count: every figure equals run
route-1's, which was made by stages from the same scripts (67,413 cells,
10,593 um2 of cells, 665,560 um of wire, 142.88 mW, setup -32.48 ps and hold
-45.62 ps at SS, the same router marker).

Sign-off ended in SIGNOFF FAIL with 23 checks passed::

   OPEN  routing      5 of 6 items passed
   OPEN  slack        35 of 42 items passed
   OPEN  clocks       26 of 28 items passed
   OPEN  electrical   7 of 13 items passed
   FAIL  record       nothing fails under the pending row nikau_cle:record: remove the row
                      note: 19 figures were written to runs/signoff.csv, not compared
   N/A   lock         (no locked limits beside the checkout, so nothing was compared)

The open items are route-1's, with the same figures and causes
(route-1.rst). The record check fails only because ``--record`` wrote the
figures while the pending row still stood; the row goes once a recorded run
is committed.

The project's own checks on the same final database::

   PASS four_state: 1642 samples, every control output known
   PASS scan_shift: 28 chains shift, the longest has 481 flops
   FAIL clock_tree: at SS: clk_core skew 125.3 ps above 80, clk_core insertion 415.6 ps above 350,
                    clk_tx insertion 398.7 ps above 350
   FAIL clock_tree: at FF: clk_core skew 84.3 ps above 80

The Makefile of 5a21aad ran the own checks without ``-k``, so ``make``
stopped at the first failing one (clock_tree) and left lane spread, idle
power, SLVT share and utilization unrun. That was fixed in e22d7b1 (``make
signoff`` now runs them all), and the four were then run by ``make -k`` on
the same database and checkout::

   PASS lane_spread: at SS, every lane and all four together within limits
        (56.9, 53.1, 56.6, 56.6 ps by lane; 81.5 ps lane to lane)
   PASS lane_spread: at FF (30.0, 17.8, 25.0, 25.1 ps; 76.2 ps)
   FAIL idle_power: idle power is 38.92% of full load, above 15%
        (7.978 mW idle, 20.501 mW full load, routed netlist with its SPEF)
   PASS slvt_share: 3.94% of the cells are SLVT, at most 32%
   PASS utilization: 50.17% is within 52% +/- 2 points

The idle figure differs from route-1's 39.58% because the bench changed
in between (9570e2f); the netlist is the same.

Where the idle power goes
-------------------------

The power report by class (``make report-power_groups`` with the script of
the next commit, this run's SPEF read in, typical corner, SRAMs excluded),
in mW. Clock buffers are split by where they stand: ahead of every gate
from the tree builder (trunk), ahead of every gate from the flow's delay and
feed chains (chains), and behind a gate::

   class               cells     full dyn    full leak     idle dyn    idle leak
   clock, trunk          504        2.333        0.009        2.333        0.009
   clock, chains         646        3.744        0.008        3.744        0.008
   clock gates            96        0.079        0.000        0.038        0.000
   clock, gated         2563        2.586        0.150        0.000        0.165
   registers           12893        5.426        0.037        1.563        0.036
   hold buffers        11425        0.288        0.000        0.005        0.000
   other cells         39326        5.830        0.011        0.062        0.014

Of the 7.98 mW at idle, the chains draw 3.75 mW and the trunk 2.34 mW. In
the tree stage's database, 146 chain buffers lead to a clock gate and 462
to free leaves and 38 to SRAMs (counted by a one-off odb query, not committed): the gated
branches end up to 90 ps after the free leaves, and the balancing delays
every free leaf to meet them. The registers that stay clocked (1,616: 846
on clk_core, mostly control state, with the status crossing's 151
source-hold flops and the log manager's 96 rotation flops the largest
groups; 328 on clk_tx, among them the 132 lane registers that the plan
leaves ungated; 386 on pclk; 56 on clk_ack) draw 1.6 mW.

The idle miss is therefore a matter of the clock tree, not of the RTL's
gating: shorter gated branches (or gates nearer the root), so that the free
leaves need no delay, and a slimmer trunk would remove most of the 6.1 mW
that the trunk and chains draw. Gating the two ungated groups named above
would save at most a few tenths of a milliwatt.

Hand-off views
--------------

``make views`` was then run on the same database (with the views script of
e22d7b1, whose fix the first attempt needed: the script of 5a21aad returned
at top level). It wrote the abstract LEF, both modes' SDCs, and a timing
model and SPEF for each corner, one corner a session. Their own timing
summaries agree with sign-off's::

   setup WNS (SS)   -32.5 ps    hold WNS (SS)   -47.4 ps
   setup WNS (FF)   160.3 ps    hold WNS (FF)   -36.4 ps
