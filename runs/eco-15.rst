============================================================
eco-15: the ECO stage of b85e21f on make-6's routed database
============================================================

eco-14's ECO, with its global route leaving half of M2 and M3 to the nets
that it routes anew (layer adjustment 0.5 on M2 and M3, 0.25 above, as
before). Cause, from eco-14: the enable nets and their repeater nets,
routed anew, took 40 to 57 um of M2 each, while make-6's global route had
M2 and M3 22% used and M5 and M7 12% and 4%. It ran at 8 threads on a copy
of make-6's databases up to detailed route, then fill, views and ``make
signoff`` (sign-off at 6 cores), beside eco-16.

.. image:: eco-15.png
   :width: 640

ECO log::

   3 repeaters on 3 long nets of SS setup paths under 20 ps
   1150 delay cells on input paths, 10 input paths still missing hold
   304 nets on SS setup paths under 20 ps, 300 of them had wires, now removed
   0 routing violations after the ECO; no open nets after the ECO
   slew swaps: 11 drivers faster, 0 put back for hold; 6 slew violations left

Sign-off: SIGNOFF FAIL, 27 passed; failed electrical and rebuilt, slack open::

   OPEN  slack       setup/func/SS: -8.4 ps, cap_valid to
                     u_capture.g_slice[1].g_two_words.u_first_gate.u_icg/ENA, 4 endpoints;
                     hold/func/FF and hold/shift/FF: -0.5 ps, cap_addr[37] to capture_addr[37]
   FAIL  electrical  slew/func/SS: 6 pins over, worst _54074_/A2 and _54702_/A2 323.8 ps
   FAIL  rebuilt     its views are not the committed ones

65,655 cells and 10,451 um2 after the ECO.

Own checks: clock_tree failed (90.8 ps skew and 378.2 ps insertion at SS,
80.3 ps skew at FF) and idle_power failed (27.20%); four-state, scan shift,
lane spread, SLVT share (3.85%), utilization and timing models passed.

The repeater nets now ran on M4-M6 (``critical_repeater_1_net`` 47.6 um of
M6, ``critical_repeater_2_net`` 43.5 um), but ``net4738`` still took 35 um
of M2, and ``wire4702`` to ``critical_repeater_1`` took 63.2 ps over 95 um
with 59 um of M4. Slew got worse: 6 pins against 1 in eco-14, and the
nets of eco-14's slew pin kept their routes (``_05594_``: 84 um of M2), as
it is not a net the ECO routes anew. On main the change stands only
together with eco-16's design-repair margin (merged as 3af65d6).
