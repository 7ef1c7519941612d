=====================================================================
free-trim: the free branch's delay cell, and an ECO that repeats
=====================================================================

Cause, read on make-12's build (runs/make-12.rst) and on make-13's
(runs/make-13.rst):

- Clock insertion: the latest ``clk_core`` registers were the free
  branch's far leaves (352.4 ps at SS in make-12). Their path carries one
  delay cell, ``clk_feed_305``, a BUFx2 that the tree stage set behind the
  free tap on placement estimates. The ECO's clock repair upsized it to a
  BUFx12f for its 90 ps output slew, and the legalizer moved it 3.8 um; a
  cell of that master 10.4 um from its driver was no delay cell to the
  trimming. Even counted as one, it would have stayed: the trimming keeps a
  cell whose earliest register would fall before the clock's earliest, and
  the free branch's earliest register, ``u_log_manager.stage4_north``, hung
  on the free subtree's third level beside 14 leaf buffers, at 287.8 ps on
  the ECO's estimates (299.9 ps routed) against 318 ps and later for every
  other free register. make-12's record read the free branch's early end
  as its whole spread; it was this one register.
- Repeatability: the ECO took the nets over the slew limit in the order of
  their object handles, which change from run to run (make-13).
- Slew: ``net3404``, the tx FIFO read-address branch (60 loads over 40 um
  behind a BUFx24), stood at 312 ps at FF on the route's wires, under the
  320 ps limit, so the ECO's rule for slow extracted nets passed it by; the
  ECO's route took it to 317.9 ps (make-12), 348.4 ps (late-trim) and
  363.4 ps (make-13).

Each trial ran at 8 threads through the ECO, fill and the final stages on
a copy of make-12's routed database (byte for byte make-13's too), with
make told that the earlier stages were current. The settings file gained
only ECO settings; it was dated back so that make did not rebuild the
stages before the ECO, which read none of them.

Changes, commit by commit (branch free-trim):

- d682242: a register clock pin on a tree net that drives four or more
  clock buffers moves to the net of the nearest of them; a feed that the
  clock repair upsized is judged by its former master and place; the nets
  over the slew limit, and the loads of repeated nets, are taken in order
  of their names.
- e67c808: an upsized feed goes only where its driver is no delay cell;
  registers below the clock repair's own buffers are read 16 ps later by
  the trimming.
- da0ed7e: nets count as slow from 280 ps on the route's extracted wires.
- eb5cc08: the late reading below the clock repair's buffers is 25 ps.
- d8aac78: the ECO's hold repair aims 14 ps (free-trim-4, below).
- 314f460 and 0e9a704: views of free-trim-3 and free-trim-4.

A first run of the upsized-feed change alone was stopped in the ECO once
its log showed ``clk_feed_305`` kept; a script that repeats the ECO's clock
repair on make-12's routed database then found ``stage4_north`` at the
branch's early end (cause above).

Runs
====

free-trim-1 (d682242)::

   FLW-0145 u_log_manager.stage4_north$_SDFF_PN0_/CLK moved from clknet_3_7_0_clk_core_free_net
            to clknet_leaf_43_clk_core_free_net, 6.1 um away
   FLW-0138 clk_feed_305 removed: u_log_manager.stage3_bank\[10\]$_SDFF_PN0_ at 345.9 ps behind it
   FLW-0139 16 delay cells removed from branches ending after 332.0 ps
   FLW-0128 slew swaps: 2 drivers faster, 0 put back for hold; 28 slew violations left

The free registers' mean arrival fell from 339.5 to 313.3 ps at SS. But
the trimming also took ``clk_feed_490``, an upsized feed of SRAM bank 9's
branch whose BUFx2 driver then drove its 45 um wire: that SRAM's clock came
out of the route at 358.7 ps. ``net3404`` reached 360.0 ps at FF.

free-trim-2 (da0ed7e)::

   FLW-0147 739 clock pins below the clock repair's buffers read 16.0 ps later
   FLW-0139 18 delay cells removed from branches ending after 332.0 ps
   FLW-0141 net3404: 21 of its loads 39 um away behind 1 repeaters
   FLW-0142 250 nets over 280.0 ps on extracted wires before design repair; 45 repeaters on 39 of them that it left

Slew met with 27 ps to spare. The latest register was then
``slice_addr[5]`` at 351.1 ps, behind the compressor stage's three delay
cells, which stayed. A script that repeats the ECO's clock repair read
the trimming's estimates of the 722 registers below the repair's buffers
against their routed arrivals: the route had them 7 ps earlier to 59 ps
later. The compressor stage's registers were 24.7 ps later, the
compressor select's data registers 53 ps later (345.5 ps, no delay cell
above them), and clk_tx's ``frame_count`` 58.7 ps later (338.8 ps). Placement
estimates of the repair's new nets, and extracted wires read for nets that
gained a pin, are the cause; that estimate itself is not mended.

free-trim-3 (eb5cc08) ran twice, in two build folders at once. Both ECO
databases are byte for byte equal (MD5 96fdffe102e86f72edc3abaf53861c2a),
and so are both final databases; the SPEF and GDS files differ only in
their date stamps. Its log adds, against free-trim-2::

   FLW-0147 739 clock pins below the clock repair's buffers read 25.0 ps later
   FLW-0138 clk_feed_221 removed: slice_addr\[7\]$_DFF_P_ at 335.2 ps behind it
   FLW-0139 19 delay cells removed from branches ending after 332.0 ps

==========================================  ========  ===========  ===========  ===========  ===========
Figure                                      make-13   free-trim-1  free-trim-2  free-trim-3  free-trim-4
==========================================  ========  ===========  ===========  ===========  ===========
clk_core insertion at SS (350 allowed)      351.3 ps  358.7 ps     351.1 ps     345.9 ps     344.9 ps
clk_core skew at SS (80 allowed)            64.4 ps   71.4 ps      65.2 ps      60.4 ps      61.2 ps
clk_tx insertion at SS (350 allowed)        330.6 ps  329.4 ps     338.8 ps     338.7 ps     334.9 ps
clk_core skew at FF (80 allowed)            60.0 ps   54.3 ps      59.6 ps      57.3 ps      58.6 ps
Setup WNS at SS (sign-off)                  +0.2 ps   +3.7 ps      +0.3 ps      +1.7 ps      +1.3 ps
Hold WNS at FF (sign-off)                   +2.0 ps   +1.8 ps      +2.1 ps      -3.8 ps      +2.2 ps
Worst data slew (sign-off, 320 allowed)     363.4 ps  360.0 ps     293.2 ps     306.1 ps     300.1 ps
==========================================  ========  ===========  ===========  ===========  ===========

Clock figures come from the clock-tree check on each final database
(``make check-clock_tree``). free-trim-1 and free-trim-2 ran sign-off's
slack, electrical, clocks, routing and drc checks only (``signoff run
--only``); all but electrical in free-trim-1 passed.

free-trim-3's build ran the whole sign-off (``signoff run``, with
314f460's views committed) and the own checks (``make -k checks``, make
told not to remake any flow database): SIGNOFF FAIL, 29 passed; failed:
slack; not applicable: frozen, antenna, levels, faults::

   PASS  rebuilt      6 of 6 views equal to the rebuilt ones
   FAIL  slack        hold -3.8 ps at FF, one endpoint of 28,163:
                      u_log_manager.u_bank[8].hold_data[2] to SRAM bank 8's wd_in[2];
                      setup +1.7 ps at SS (g_rotation[5].line_select[3] to SRAM bank 5)
   PASS  electrical   slew 306.1 ps at FF (_46469_/A1), 286.8 ps at SS
   PASS  clocks       clock slew 51.8 ps at TT
   PASS  ir           VDD 1.885% (13.2 mV)
   PASS  power        139.95 mW
   PASS  routing, drc, lvs, gatesim, equiv, bench, mutants and the rest

   PASS four_state, scan_shift (28 chains, 481 flops at most)
   PASS clock_tree   SS: clk_core 285.5 to 345.9 ps, skew 60.4 ps; clk_tx 338.7 ps
   PASS clock_tree   FF: skew 57.3 ps, insertion 246.8 ps, clk_tx 242.0 ps
   PASS lane_spread  SS and FF within limits
   FAIL idle_power   26.93% (4.869 mW idle, 18.077 mW full)
   PASS slvt_share   3.88%
   PASS utilization  50.11%
   PASS timing_model every sampled arc within 2.0 ps or 1% at SS, TT, FF

The hold miss: the write-data path of SRAM bank 8 already carries a hold
buffer and only RVT cells, so the ECO's hold swaps after the route could
not slow it. Its SRAM's clock branch lost a delay cell to the trimming
(``clk_feed_483``), and the ECO's hold repair had sized the path to 8 ps
on an estimate of that branch; the route took 11.8 ps or more from it. In
free-trim-2, with the same cell removed, the worst hold was +2.1 ps, on
SRAM bank 11's inputs: hold at the SRAM inputs is thin in every trial.

free-trim-4 (d8aac78)
=====================

The ECO's hold repair aims 14 ps; everything else is free-trim-3's. It ran
in one of free-trim-3's build folders, from the same routed database. Its
log differs from free-trim-3's from the hold repair on::

   FLW-0139 19 delay cells removed from branches ending after 332.0 ps
   FLW-0078 1324 delay cells on input paths, 10 input paths still missing hold
   FLW-0129 hold swap round 1: 22 endpoints under 2.0 ps, 2 cells slower, 0 put back for setup
   FLW-0092 cells 67942

.. image:: free-trim-4.png
   :width: 640

Its views were committed (0e9a704), and then ``signoff run`` and the own
checks (``make -k checks``, make told not to remake any flow database) ran
on its build: **SIGNOFF PASS**, 30 passed; not applicable: frozen, antenna,
levels, faults::

   PASS  rebuilt      6 of 6 views equal to the rebuilt ones
   PASS  slack        setup +1.3 ps at SS (u_tx_fifo.rd_addr[1] to u_framer.crc[12]);
                      hold +2.2 ps at FF (SRAM bank 0's hold_data[27] to its wd_in[27])
   PASS  electrical   slew 300.1 ps at SS (_58012_/B), 266.8 ps at FF
   PASS  clocks       clock slew 50.1 ps at TT; clk_core port skew 27.2 ps at SS
   PASS  ir           VDD 1.885% (13.2 mV)
   PASS  power        140.0 mW
   PASS  routing      0 of 71,003 signal nets open, 0 violations
   PASS  lock, size, structure, bench, equiv, crossings, design, coverage, placement,
         grid, lvs, rtl, gatesim, macros, parasitics, corners, drc, mutants,
         constrained, exceptions, sdc, goals

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains, the longest 481 flops
   PASS clock_tree   SS: clk_core insertion 344.9 ps, skew 61.2 ps; clk_tx 334.9 ps
   PASS clock_tree   FF: skew 58.6 ps, insertion 245.6 ps, clk_tx 239.9 ps
   PASS lane_spread  SS: 52.0 to 55.0 ps per lane, 59.4 ps lane to lane
   FAIL idle_power   26.85% (4.866 mW idle, 18.121 mW full)
   PASS slvt_share   3.84%
   PASS utilization  50.11%
   PASS timing_model every sampled arc within 2.0 ps or 1% at SS, TT, FF

The 14 ps aim put 1,340 more cells in (67,982 placed against 66,642) and
left setup at +1.3 ps. This is a trial from make-12's routed database, not
a full run from a clean checkout: the block is not signed off until the
release run of main repeats it. free-trim-4 was run once; that the same
ECO repeats was shown on free-trim-3's code, not on d8aac78's.

Outcome: merged into main (6e37633). Idle power stays missed.

