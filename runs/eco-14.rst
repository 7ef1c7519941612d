============================================================
eco-14: the ECO stage of da0612b on make-6's routed database
============================================================

eco-13's ECO with repeaters on the long nets of the SS setup paths that
setup repair leaves under its 20 ps aim: a net whose loads on those paths
lie within 20 um of their centre, and whose driver stands more than 80 um
from it, gets BUFx12f repeaters at even shares of the way. It ran at 8
threads on a copy of make-6's databases up to detailed route, then fill,
views and ``make signoff`` (sign-off at 6 cores).

.. image:: eco-14.png
   :width: 640

ECO log::

   3 repeaters on 3 long nets of SS setup paths under 20 ps
   1150 delay cells on input paths, 10 input paths still missing hold
   304 nets on SS setup paths under 20 ps, 300 of them had wires, now removed
   wires of 63927 untouched nets removed too, 68690 nets to route
   0 routing violations after the ECO; no open nets after the ECO
   slew swaps: 10 drivers faster, 0 put back for hold; 1 slew violations left

The three repeaters stand at the middle of the three enable nets from the
west-edge logic to the capture clock gates (``net4738``, ``net4702``,
``net4731``).

Sign-off, stopped by mistake after these checks (a kill meant for a full
run of the same commit, started in the same shell command, reached this
run's make too); the checks after power (clocks, drc, routing, ir and the
rest) did not run, nor did the own checks::

   OPEN  slack       setup/func/SS: -13.3 ps, cap_valid to
                     u_capture.g_slice[1].g_two_words.u_first_gate.u_icg/ENA,
                     3 of 28168 endpoints, 37.5 ps in all; hold met (worst +1.8 ps at FF,
                     cap_addr[37] to capture_addr[37])
   FAIL  electrical  slew/func/SS and slew/shift/SS: 1 pin over, _58555_/A2 320.8 ps (at most 320)
   FAIL  rebuilt     its views are not the committed ones
   PASS  lock, size, structure, bench, placement, equiv, design, coverage, crossings,
         lvs, rtl, gatesim, grid, parasitics, corners, macros, power

65,655 cells and 10,451 um2 after the ECO.

Setup. The repeaters cut the slice-gate path by 4 ps only: ``wire4702`` to
``critical_repeater_1`` took 59.0 ps and the repeater to ``rebuffer4763``
45.7 ps at SS, 104.7 ps against 106.1 ps for the single stage of eco-13.
The new nets were routed anew and took 40 to 57 um of M2 each
(``critical_repeater_1_net`` 39.7 um of M2 in 86 um; ``net4738`` 52.7 um
of M2 in 70 um), so each half of the wire still cost about 45 to 60 ps.
On make-6's route, a global route alone with ``-resistance_aware`` or
``-critical_nets_percentage 1`` gave these nets the same guides, to the
micron. The next change (b85e21f) leaves the ECO's global route less of M2
and M3.

Electrical. ``_58555_/A2`` is the far load of a scan flop's inverted output
(``u_log_manager.channel_data[167]``, SDFHx1), 85 um off, routed on 84 um of
M2. On make-6's extracted wires it was at 273 ps at SS (17.1 fF of wire),
above design repair's 240 ps target. Run in the ECO's own order on a copy
of make-6's route, design repair left the net alone, and afterwards the net
carried 15.0 fF of wire and 224 ps, an estimate in place of its extracted
wire; in a session that had read the pin's slew just before design repair,
repair buffered it. Why the order matters was not read. The ECO's route
then made it 320.8 ps (eco-12 317.6 ps, eco-13 319.2 ps). The next change
(544cf09) aims design repair 35% under the limit, so that a net under its
estimate is repaired too.
