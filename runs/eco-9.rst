===========================================================
eco-9: the ECO stage of 0e24b6f on make-6's routed database
===========================================================

Trial eco-8's ECO with the clock trunks back on M4-M7 (commit 0e24b6f,
branch eco-v4): output pin buffers placed after the extraction, setup
repair aimed 10 ps above zero, input-port hold padded to 14 ps. It ran at 8
threads on a copy of make-6's databases up to detailed route, then fill,
views and ``make signoff`` (sign-off at 6 cores). Its make was stopped by
mistake once sign-off had written its verdict, so the own checks were run
after it by ``make -k checks`` on the same build.

.. image:: eco-9.png
   :width: 640

ECO log::

   clocks after repair: clk_core registers at 286.7 to 375.9 ps, clk_tx up to 339.5 ps at SS
   157 output pins buffered beside their pins; farthest driver 239.8 um away
   874 delay cells on input paths, 10 input paths still missing hold
   0 routing violations after the ECO; after route 15 slew violations;
   slew swaps: 7 drivers faster, 0 slew violations left

Sign-off: SIGNOFF FAIL, 26 passed::

   OPEN  slack       setup met (+6.2 ps at SS);
                     hold/func/FF and hold/shift/FF: -1.6 ps, cap_addr[23] to capture_addr[23],
                     6 endpoints, 6.3 ps in all
   FAIL  electrical  no pin over (worst slew 318.6 ps at SS, port_out_150/A); it failed
                     only on its stale pending row
   FAIL  rebuilt, record: its views are not committed; setup outside the record's band
   PASS  clocks      clk_core port skew 33.6 ps at SS

Figures: power 139.88 mW, cell area 10,466 um2, 65,706 cells (final
report), wire 697,920 um.

Own checks::

   PASS four_state, scan_shift, lane_spread, slvt_share (3.81%), utilization (50.11%)
   FAIL clock_tree   SS: clk_core skew 92.6 ps, insertion 381.9 ps; FF: clk_core skew 82.2 ps (fail)
   FAIL idle_power   27.21%
   FAIL timing_model 10 of 64 arcs at SS and TT (the check of this branch, before the
                     correction of 2c8ca29); PASS with the corrected check on the same
                     models: every arc within 2 ps or 1% at SS, TT and FF

In the flow's own two-corner timing of the final database, cap_addr[23]
holds at +2.0 ps at FF: the 14 ps of padding lost 12 ps in the route, and
sign-off, which extracts each corner itself, reads it 3.6 ps worse than the
flow. The next trial pads to 20 ps.
