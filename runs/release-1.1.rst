=======================================
release-1.1: the release run of def6786
=======================================

A clean checkout of def6786, with an empty build folder and the locked
limits beside it, on a machine that had been replaced, so that nothing was
reused, ran at 8 threads (sign-off at 6 cores)::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"
   signoff run signoff/nikau_cle.toml --release -j 6 --out build/signoff/release

The second command ran on the build of the first, with nothing changed
between them but runs/signoff.csv, which the first one's --record wrote
(--release and --record are not given together; see release-1.0.rst).
``make reports REPORT_RUN=release-1.1`` and ``make lane-pin-order`` were run
on the same build from a second checkout of def6786, while the release
sign-off ran. The two reports' headers say "with uncommitted changes": the
one change in that checkout was the lane pin order table, which ``make
lane-pin-order`` was rewriting beside them (its line naming the checkout).

.. image:: release-1.1.png
   :width: 640

Stage times (FLW-0090): placement 259 s, tree 272 s, repair 504 s, global
route 1,709 s, detailed route 1,709 s, ECO 2,297 s.

The ECO stage's database ``6_3_eco.odb`` is byte for byte equal to trial
eco-16's (MD5 3a8159b27858eb280430d2407f66d464), as was that of the full run
make-9 of f2a4fe8 before its build was lost. The layout picture is byte for
byte eco-16's, and every sign-off and own-check figure below equals
eco-16's. The full flow of main, from the sources, so repeats eco-16.

Sign-off (make signoff)
=======================

SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults
(planted only at a release) and record (written, not compared)::

   PASS  lock, rebuilt (6 of 6 views equal to the rebuilt ones), size, structure,
         bench, placement, equiv, design, coverage, crossings, grid, lvs, gatesim,
         power, rtl, parasitics, electrical, slack, corners, macros, drc, mutants,
         constrained, clocks, exceptions, sdc, ir, routing, goals
   slack       setup/func/SS +0.589 ps, u_tx_fifo.rd_addr[0] to u_framer.crc[30]
               hold at FF +1.726 ps (func and shift)
   electrical  slew/func/SS: 0 pins over; worst _52831_/B2 317.7 ps (at most 320)
   clocks      slew/func/TT 56.758 ps (at most 60); clk_core port skew 30.5 ps at SS
               (at most 47.15)
   ir          VDD 1.8854 % (13.2 mV), VSS 1.3686 % (9.58 mV), at
               u_io_hold.u_data_sram_0.u_ram
   routing     0 of 69374 signal nets open, 0 violations, 0 shorts

Figures: power 139.93 mW with the SRAMs (121.78 mW of it the SRAMs' stated
power), 52,110 synthesized and 66,353 placed cells, 10,515 um2 of cell
area, 702,524 um of wire, 57,147 timed endpoints.

Own checks (make -k checks in the same make)::

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains shift, the longest has 481 flops
   FAIL clock_tree   SS: clk_core 287.7 to 377.5 ps, skew 89.8 ps, insertion 377.5 ps;
                     clk_tx 330.0 ps (met)
   FAIL clock_tree   FF: clk_core 199.1 to 279.7 ps, skew 80.6 ps; clk_tx 219.0 ps
   PASS lane_spread  SS: 48.6 to 52.3 ps per lane, 58.7 ps lane to lane; FF within limits
   FAIL idle_power   27.08% of full load (15% allowed)
   PASS slvt_share   3.80%
   PASS utilization  50.11%
   PASS timing_model every sampled arc within 2.0 ps or 1% at SS, TT and FF

Clock insertion read on this database
=====================================

The latest and the earliest ``clk_core`` register were walked back to the
clock port on the final database with its SPEF, at SS and FF, by ``make
clock-stages`` (scripts/clock_stages.tcl, an analysis that reads the design
as the clock-tree check does; not a check). The script was committed after
the run; its output on this build is the same, line for line, as that of
the first draft of it that gave the figures. At SS::

   latest   slice_epoch[7]/CLK      377.5 ps: wire 134.9, cells 242.6 (11 stages)
            port, root, band feed, region buffer (123.5 ps), the compressor's
            gate (152.3 ps), two BUFx2 feed buffers (189.3 ps), a drive buffer,
            two branch levels, then 59.5 ps of wire to the last feed buffer
            (33.1 ps) at the leaf
   earliest io_out_data[64]/CLK     287.7 ps: wire 68.7, cells 219.0 (10 stages)

The skew of 89.8 ps lies after the region buffers, which both paths reach
at about 123 ps: cells carry two thirds of the insertion, and the latest
leaf carries both two BUFx2 feed buffers behind its gate and one 59.5 ps
wire.

Release sign-off (--release)
============================

SIGNOFF FAIL, 30 passed; failed: faults only; not applicable: frozen,
antenna, levels::

   PASS  every check of the sign-off above, and record (21 of 21 figures equal to
         runs/signoff.csv as this run's --record wrote it)
   ERROR faults      8 of 10 items passed, 1235 s
         error clock_tree_slow_root: the command fails without the fault:
               make: *** [scripts/checks.mk:56: check-clock_tree] Error 1
         error idle_power_clock_load: the command fails without the fault:
               make: *** [scripts/checks.mk:72: check-idle_power] Error 1
         note: the project is over 3 GB, so its copies lack 466 built files of
               over 1 MB; a fault's needs = [paths] adds some

The two faults fail because their checks fail on the clean build (pending
rows clock_tree, idle_power and faults:own_checks_failing); the other eight
own-check faults were each seen to turn their check from pass to fail.
Release 1.1 is therefore made with these listed misses and is not signed
off.
