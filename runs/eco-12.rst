============================================================
eco-12: the ECO stage of a02e024 on make-6's routed database
============================================================

eco-10's ECO with three changes (commits 3a29574 and a02e024, merged to main
as 31ad592): a far driver feeds its output pin buffer through repeaters at
most 80 um apart, setup repair aims 20 ps above zero, and input-port hold
is padded to 20 ps. It ran at 8 threads on a copy of make-6's databases up
to detailed route, then fill, views and ``make signoff`` (sign-off at 6
cores); the own checks ran beside the sign-off on the same build. Its views
are the ones committed with the merge.

.. image:: eco-12.png
   :width: 640

ECO log::

   155 output pins buffered beside their pins, with 25 repeaters; farthest driver 239.7 um away
   clocks after repair: clk_core registers at 286.7 to 375.9 ps, clk_tx up to 338.6 ps at SS
   1150 delay cells on input paths (make-6: 556), 10 input paths still missing hold
   0 routing violations after the ECO; no open nets after the ECO
   slew swaps: 9 drivers faster, 0 slew violations left

Sign-off: SIGNOFF FAIL, 27 passed::

   OPEN  slack       setup/func/SS: -17.7 ps, cap_valid to u_capture.g_slice[2].u_gate.u_icg/ENA,
                     4 of 28168 endpoints, 37.0 ps in all; hold met at every corner and mode
                     (worst +0.4 ps at FF, cap_addr[37] to capture_addr[37])
   FAIL  electrical  no pin over (worst slew 317.6 ps at SS, _58555_/A2); it failed only on
                     the stale pending row of the branch
   FAIL  rebuilt     its views were not committed when it ran

Figures: power 139.86 mW, cell area 10,452 um2 (sign-off), 65,652 cells
(final report), wire 701,750 um.

Own checks::

   PASS four_state, scan_shift, lane_spread
   FAIL clock_tree   SS: clk_core skew 89.4 ps, insertion 375.8 ps; FF met
   PASS timing_model with the corrected check of 2c8ca29: every arc within 2 ps or 1%
   FAIL idle_power   27.21%
   PASS slvt_share (3.85%), utilization (50.11%)

Against make-6 this meets hold and electrical and brings the timing models
within their limit; setup on the cap_valid clock-gate enables stays open at
-17.7 ps although the repair aimed 20 ps above zero. The repair's log
names the lane outputs as its worst paths (the two-corner session times
them against the wrong corner's clock), so whether the enables met the aim
before the route was not read. That, with the gates' clock arrival and the
input's reference pin in the ECO's view and in sign-off's, is the next
thing to read. The 20 ps of input padding left
0.4 ps at FF, and cost 594 delay cells more than make-6.
