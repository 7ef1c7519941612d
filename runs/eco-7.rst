==============================================================
eco-7: the ECO stage of c1f24b8 on the make-5 routed database
==============================================================

After trial eco-6 and the release run, commits 94e08e3 and c1f24b8 changed
the ECO stage's settings: the lane clock buffers are left out of the clock
repair, the limit for clock buffer inputs is raised to 200 ps (above every
one of make-5, so the repeaters ahead of far feed buffers are not built),
and repair_design aims 25% under the slew limit. As for eco-6, the ECO ran
on a copy of make-5's routed database, then fill, views and ``make
signoff`` (flow at 6 threads, sign-off at 4 cores). Its views were not
committed, so the rebuilt check compared it with release-1.0's views.

.. image:: eco-7.png
   :width: 640

ECO log::

   clocks before repair: clk_core registers at 286.7 to 377.6 ps, clk_tx up to 454.1 ps at SS
   9 weak clock cells upsized; 14 buffers on 9 clock nets with slow pins
   clocks after repair:  clk_core registers at 286.7 to 375.9 ps, clk_tx up to 339.5 ps at SS
   after route: 16 slew violations; slew swaps: 8 drivers faster, 0 left
   hold swap round 1: 32 endpoints under 2.0 ps, 12 cells slower

Sign-off: SIGNOFF FAIL, 26 passed::

   OPEN  slack       setup/func/SS: -15.0 ps, cap_valid to u_capture.g_slice[2].u_gate.u_icg/ENA,
                     2 endpoints; hold/func/FF: -0.9 ps, cap_addr[23] to capture_addr[23],
                     4 endpoints (the same in shift mode)
   FAIL  electrical  nothing fails under its pending row (no slew pin over the limit)
   FAIL  clocks      nothing fails under its pending row (clock slew at TT 48.7 ps, clk_core
                     port skew 31.5 ps)
   FAIL  rebuilt     its models differ from release-1.0's, which are committed
   FAIL  faults      the two fault rows had nothing under them without --release

Own checks::

   PASS four_state, scan_shift, lane_spread, slvt_share (3.88%), utilization (50.11%)
   FAIL clock_tree   SS: clk_core skew 88.1 ps, insertion 375.5 ps; clk_tx 345.7 ps (met)
   PASS clock_tree   FF
   FAIL idle_power   27.32%
   FAIL timing_model 13 of 64 arcs off at SS, 12 at TT

Figures: 64,919 placed cells, 10,388 um2, power 139.82 mW, IR drop 1.88%.

Against release-1.0 this closes electrical and the lane hold misses and
halves the setup miss; clk_core's tree at SS is back to make-5's figures.
It is the starting point of the next full run. Not released.
