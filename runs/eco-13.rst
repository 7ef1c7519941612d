============================================================
eco-13: the ECO stage of a29059e on make-6's routed database
============================================================

Cause read before the trial. In make-6 and eco-12 the setup miss was on the
``cap_valid`` clock-gate enables: a BUFx12f (``wire4738``) drives the enable
about 136 um from the west-edge logic to the capture gates, and that one
stage took 114 ps at SS. The routed net was 195 um long, 61 um of it on
M2-M3, and it was the same route in both runs (195.6 and 195.4 um, the same
split by layer). The ECO removes the wires of the nets that it changes and
runs the global router, which takes the guide of every other net from the
wire that the net still has; so an untouched net keeps its old route, even
though every wire is then detail-routed again. In eco-9, which met setup,
the same net had another route: 135 um, 95 um of it on M6 (why it differed
there was not read).

Global route alone on a copy of make-6's route (the ECO script up to its
global route, 8 threads): with the wires of the 315 nets of the SS setup
paths under the repair's 20 ps aim removed first, the net's guide became
150 um on M4-M6. ``-critical_nets_percentage 2`` and ``-resistance_aware``
left the guide exactly as it was while the old wire stayed, and were not
used.

a29059e makes that change: before the global route, the nets of the SS
setup paths under the aim lose their wires. It ran at 8 threads on a copy of
make-6's databases up to detailed route, then fill, views and ``make
signoff`` (sign-off at 6 cores).

.. image:: eco-13.png
   :width: 640

ECO log::

   155 output pins buffered beside their pins, with 25 repeaters; farthest driver 239.7 um away
   1150 delay cells on input paths, 10 input paths still missing hold
   4457 nets changed pins or moved, 1889 of them had wires, now removed
   315 nets on SS setup paths under 20 ps, 309 of them had wires, now removed
   wires of 63921 untouched nets removed too, 68378 nets to route
   0 routing violations after the ECO; no open nets after the ECO

(The count of nets to route leaves out the 309 critical nets; corrected in
da0612b.)

Sign-off: SIGNOFF FAIL, 28 passed::

   OPEN  slack       setup/func/SS: -17.2 ps, cap_valid to
                     u_capture.g_slice[1].g_two_words.u_first_gate.u_icg/ENA,
                     4 of 28168 endpoints, 52.3 ps in all; hold met (worst +1.3 ps at FF)
   FAIL  rebuilt     its views are not the committed ones

Electrical met (worst slew 319.2 ps at SS), power 139.9 mW, IR drop 1.89%,
cell area 10,452 um2, 65,692 placed cells, wire 701,661 um.

The rerouted enable net (``net4738``) is now 137 um, 79 um of it on M4,
and its gates met. The miss moved to another gate enable of the same
input: ``wire4702`` (BUFx12f) drives 150 um to ``rebuffer4763`` beside the
gates in 106 ps at SS, and that net, also routed anew, took 45 um of M2
(eco-12: 147 um with 10 um of M2, and it met there). Rerouting the critical
nets therefore does not close these paths by itself: a single BUFx12f
stage over 150 um is within about 20 ps of the limit whichever way it is
routed. The next change (da0612b) puts repeaters on such nets.

Own checks::

   PASS four_state, scan_shift, lane_spread (SS and FF)
   FAIL clock_tree   SS: clk_core skew 89.4 ps, insertion 376.1 ps; FF met
   PASS timing_model every sampled arc within 2 ps or 1% at SS, TT and FF
   FAIL idle_power   27.23% (4.900 mW idle)
   PASS slvt_share (3.85%), utilization (50.11%)
