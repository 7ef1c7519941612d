============================================================
eco-10: the ECO stage of b90de72 on make-6's routed database
============================================================

eco-9's ECO with the output pins buffered ahead of the extraction and the
port net's routed wire removed with the buffering (commit b90de72), so that
the routed SPEF, which names nets, no longer gives the port net's old wire
to the new buffer. Run as eco-9, at 8 threads on make-6's databases; its
make was stopped by mistake after sign-off, and the own checks ran after it
on the same build.

.. image:: eco-10.png
   :width: 640

ECO log::

   155 output pins buffered beside their pins; farthest driver 239.7 um away
   before ECO, output pins buffered: 423 slew violations (make-6: 430)
   after design repair: 0 slew and 0 capacitance violations (eco-8 and eco-9: 18)
   874 delay cells on input paths, 10 input paths still missing hold
   0 routing violations after the ECO; after route 27 slew violations;
   slew swaps: 12 drivers faster, 2 slew violations left

Sign-off: SIGNOFF FAIL, 27 passed::

   OPEN  slack       setup/func/SS: -17.9 ps, cap_valid to u_capture.g_slice[2].u_gate.u_icg/ENA,
                     4 endpoints, 38.3 ps in all;
                     hold/func/FF and hold/shift/FF: -1.8 ps, cap_addr[23] to capture_addr[23],
                     8 endpoints, 7.3 ps in all
   OPEN  electrical  2 pins over at SS: port_out_148/A 327.7 ps and port_out_155/A 323.5 ps,
                     the inputs of two port buffers fed over about 240 um
   FAIL  rebuilt     its views are not committed

Figures: power 139.85 mW, cell area 10,431 um2, 65,360 cells (final
report), wire 700,557 um.

Own checks::

   PASS four_state, scan_shift, lane_spread, slvt_share (3.87%), utilization (50.11%)
   FAIL clock_tree   SS: clk_core skew 89.4 ps, insertion 376.6 ps; FF: met
   FAIL idle_power   27.23%
   FAIL timing_model 10 of 64 arcs at SS and TT (the check of this branch, before the
                     correction of 2c8ca29); PASS with the corrected check on the same
                     models: every arc within 2 ps or 1% at SS, TT and FF

The change did what it was for (no slew violation after design repair),
but design repair, on Steiner estimates, left the 240 um feeds of two port
buffers to one driver each, and they came out of the route at 328 ps. The
cap_valid enables missed setup by 17.9 ps with the same 10 ps aim that met
it in eco-8 and eco-9. The next trial (eco-12, commit a02e024) feeds far
port buffers through repeaters at most 80 um apart, aims setup repair 20 ps
above zero and pads input-port hold to 20 ps. (A trial of the 20 ps padding
alone, eco-11, was stopped in its ECO stage once eco-10's result was read.)
