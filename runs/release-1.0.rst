=======================================
release-1.0: the release run of 894c9cc
=======================================

A clean checkout of 894c9cc, with an empty build folder and the locked
limits beside it, ran at 8 threads::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --release --record -j 6"

Every flow stage, the views and the own checks ran; the sign-off step
stopped at once with SIGNOFF ERROR ("CI and releases compare figures with
the record; write it in a run of your own"), since --release and --record
do not go together. On the same build, with nothing else changed, the two
sign-off runs of the release then ran side by side::

   signoff run signoff/nikau_cle.toml --release -j 6 --out build/signoff/release
   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

The second found every flow result up to date except the three corner
timing models, which make took as out of date because each corner's SPEF
was a hard link that kept the extraction's older date; they were written
again and are byte for byte equal to the committed ones (fixed after the
release in flow/views.tcl). Its --record wrote runs/signoff.csv, the one
file that differed from 894c9cc while the reports below were written.

The databases of synthesis, placement, the tree stage, global route and
detailed route are byte for byte equal to make-5's, and the ECO stage and
everything after it repeat trial eco-6 (runs/eco-6.rst) figure for figure.

.. image:: release-1.0.png
   :width: 640

Stage times (FLW-0090): placement 201 s, tree 189 s, repair 354 s, global
route 1,491 s, detailed route 1,613 s, ECO 1,758 s.

Release sign-off (--release)
============================

SIGNOFF FAIL with 27 checks passed::

   PASS  lock, rebuilt (6 of 6 views equal to the rebuilt ones), size, structure,
         bench, equiv, design, coverage, crossings, placement, grid, lvs, power,
         rtl, gatesim, macros, parasitics, corners, drc, mutants, exceptions,
         constrained, sdc, ir, routing, goals, record
   FAIL  slack       setup/func/SS: -26.0 ps, cap_valid to u_capture.g_slice[2].u_gate.u_icg/ENA;
                     4 of 28168 endpoints, 71.3 ps in all
                     hold/func/FF and hold/shift/FF: -7.2 ps,
                     u_lane1.stage_data[27] to link1_data[27]; 23 endpoints, 36.9 ps in all
   FAIL  electrical  slew at every corner and mode: 2 pins, _50519_/B2 and _51302_/B2,
                     327.8 ps at SS (320 allowed)
   FAIL  clocks      nothing fails under the pending row nikau_cle:clocks: remove the row
                     (clk_core port skew 30.5 ps against 47.15; clock slew at TT 49.1 ps)
   ERROR faults      6 of 10 passed; slvt_share_swaps: its message also stands in the passing
                     output; clock_tree_slow_root, timing_model_lost_setup and
                     idle_power_clock_load: the check fails without the fault

The sign-off run with --record: SIGNOFF FAIL, 26 passed; failed clocks (the
same stale row) and faults (the two fault rows of signoff/pending had
nothing under them, as no fault is planted without --release); open slack
and electrical, with the figures above.

Figures: power 139.86 mW with the SRAMs, static IR drop 1.88% (13.2 mV) on
VDD, 65,519 placed cells, 10,431 um2 of cell area, 697,278 um of wire.

Own checks (make -k checks in the first make signoff)::

   PASS four_state, scan_shift (28 chains, 481 flops at most), lane_spread
        (49.4 to 55.7 ps per lane, 77.1 ps lane to lane at SS), slvt_share (3.89%),
        utilization (50.11%)
   FAIL clock_tree   SS: clk_core skew 106.7 ps, insertion 395.3 ps (clk_tx 325.8 ps, met)
                     FF: clk_core skew 85.7 ps
   FAIL idle_power   27.32% (4.914 mW idle, 17.989 mW full)
   FAIL timing_model 12 of 64 arcs off by more than 2 ps and 1% at each corner

``make reports REPORT_RUN=release-1.0`` and ``make lane-pin-order`` wrote
doc/generated/ from this build.

After the release, signoff/pending was rewritten from these results (the
clocks row and the two fault rows removed, an own row for the faults that
cannot catch while their checks fail), and the SLVT fault's message was
corrected.
