===========================================================
eco-8: the ECO stage of 8abc9c5 on make-6's routed database
===========================================================

Commit 8abc9c5 (branch eco-v4, with f55e21a) changed the ECO stage in four
ways, each from a make-6 or eco-7 finding:

- Output pins whose driver stands more than 10 um away get a BUFx4f beside
  the pin, so that the wire to the pin lies inside the cell arcs that
  ``write_timing_model`` writes (plan, section 9.1).
- Setup repair aims 10 ps above zero, and input-port hold padding aims at
  14 ps (8 before), since the full route after the repair moved slack by up
  to 9 ps in make-6.
- Clock nets that feed only clock cells are routed on M6-M7 (11.9 and 12.5
  ohm/um, against 19 to 20 on M4-M5).
- Register clock pins on a lane clock buffer's net are left out of the
  clock repair too (none was over its limit here, so no change in result).

The ECO ran at 8 threads on a copy of make-6's databases up to detailed
route, then fill, views, ``make signoff`` (sign-off at 6 cores) and the own
checks. Its views were not committed, so rebuilt compared it with make-6's.

.. image:: eco-8.png
   :width: 640

ECO log::

   157 output pins buffered beside their pins; farthest driver 239.8 um away
   after design repair: 18 slew violations (make-6: 0)
   874 delay cells on input paths (make-6: 556), 10 input paths still missing hold
   0 routing violations after the ECO; no open nets after the ECO

Sign-off: SIGNOFF FAIL, 26 passed::

   OPEN  slack       setup met at every corner (+1.4 ps at SS);
                     hold/func/FF and hold/shift/FF: -3.3 ps, cap_addr[23] to capture_addr[23],
                     14 endpoints, 24.5 ps in all
   OPEN  electrical  1 pin at 321.1 ps slew at SS (320 allowed), _81248_/B, on the QN net of an
                     SLVT scan flop in the log manager with three loads up to 70 um away
   FAIL  rebuilt     its views are not committed (make-6's are)
   FAIL  record      setup slack 1.4 ps against the recorded -26.0 ps, outside the record's band

Figures: power 139.87 mW, cell area 10,466 um2 (sign-off), 65,706 cells
(final report), wire 698,020 um.

Own checks::

   PASS four_state, scan_shift, lane_spread, slvt_share (3.82%), utilization (50.11%)
   FAIL clock_tree   SS: clk_core skew 91.5 ps, insertion 378.5 ps; clk_tx 341.3 ps (met)
                     FF: clk_core skew 80.8 ps
   FAIL idle_power   27.19% (4.894 mW idle, 17.996 mW full)
   FAIL timing_model 10 of 64 arcs off at SS and TT, 8 at FF; PASS with the
                     corrected check of 2c8ca29 on the same models

What it showed:

- The setup margin closed the cap_valid clock-gate enables: setup is met.
- The port buffers removed the wire part of the model gap: ``scan_out[0]``
  and ``[27]``, 78.7 and 82.5 ps off in make-6, are within 2 ps. The other
  outputs stayed 3 to 11 ps apart in the check. Reading the model in
  OpenSTA showed why: the tables are indexed by the total net capacitance,
  to which a reader adds the pin's own capacitance, and the check had left
  that out. With the check corrected (2c8ca29), eco-8's models agree with
  the block on all 64 arcs at every corner (plan, section 9.1).
- clk_core came out at 378.5 ps insertion and 91.5 ps skew at SS, against
  make-6's 375.5 and 88.1 ps, and the FF skew went over its limit. This was
  first read as the M6-M7 trunks making the tree later, and they were
  withdrawn for eco-9. eco-9, which differs from eco-8 only in the trunk
  layers, then gave 381.9 ps and 92.6 ps, and eco-10 376.6 ps and 89.4 ps
  on M4-M7 as well. The full reroute of the ECO moves these figures by 5 ps
  or more from trial to trial, so eco-8 shows no effect of the trunk layers
  either way. The withdrawal rests on a comparison that did not hold; the
  trunk layers are to be tried again with more than one route.
- The input-port hold padding, sized before the route, came out 3.3 ps
  short although it aimed 6 ps higher than make-6's.
- By the stage's order, the routed SPEF, which names nets, gave the port
  net's old wire to the new buffer's output, since the port keeps its net.
  The 18 slew violations after design repair are taken to come from that;
  trial eco-10 tests it.

Taken forward: the trunk layers are withdrawn (0e24b6f, trial eco-9; see
above), and
the port buffers are placed ahead of the extraction with the port net's
wire removed (b90de72, trial eco-10).
