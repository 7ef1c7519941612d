========================================================
make-6: a full run of a8df636 from an empty build folder
========================================================

A clean checkout of a8df636 (the ECO settings of trial eco-7 and the
refactor of the ECO's parasitics and path procedures), with an empty build
folder and the locked limits beside it, ran at 8 threads::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

It was the first run on a new machine, so nothing was reused. It wrote
runs/signoff.csv.

.. image:: make-6.png
   :width: 640

Stage times (FLW-0090): synthesis about 1 minute, placement 237 s, tree 230
s, repair 416 s, global route 1,801 s, detailed route 1,677 s, ECO 2,016 s
(side runs shared the machine during global route and the ECO).

ECO log::

   before ECO at SS: setup WNS -60.7 ps, hold WNS -47.3 ps; 430 slew violations
   clocks before repair: clk_core registers at 286.7 to 377.6 ps, clk_tx up to 454.1 ps at SS
   9 weak clock cells upsized; 14 buffers on 9 clock nets with slow pins
   clocks after repair:  clk_core registers at 286.7 to 375.9 ps, clk_tx up to 339.5 ps at SS
   556 delay cells on input paths, 10 input paths still missing hold
   0 routing violations after the ECO; no open nets after the ECO
   slew swaps: 8 drivers faster, 0 left; hold swap round 1: 32 endpoints under 2.0 ps

The clock figures of the ECO log are those of eco-7 to the tenth of a
picosecond, and so are the sign-off figures below: the ECO of a8df636
repeats eco-7 on this route, whose stages were run at 8 threads here and in
make-5.

Sign-off: SIGNOFF FAIL, 26 passed::

   OPEN  slack       setup/func/SS: -15.0 ps, cap_valid to u_capture.g_slice[2].u_gate.u_icg/ENA,
                     2 of 28168 endpoints, 29.0 ps in all
                     hold/func/FF and hold/shift/FF: -0.9 ps, cap_addr[23] to capture_addr[23],
                     4 endpoints, 2.1 ps in all
   FAIL  electrical  nothing fails under its pending row (worst slew 319.4 ps at SS on
                     _50519_/B2, 320 allowed)
   FAIL  rebuilt     the committed views were release-1.0's; this run's are committed with
                     its record
   PASS  clocks      clock slew at TT 48.7 ps; clk_core port skew 31.5 ps at SS

Figures: power 139.82 mW, static IR drop 1.88% (13.2 mV) on VDD and 1.37%
on VSS, cell area 10,388 um2 (sign-off), 64,879 cells (final report), wire
695,690 um.

Own checks (make -k checks in the same make)::

   PASS four_state, scan_shift (28 chains, 481 flops at most), slvt_share (3.88%),
        utilization (50.11%)
   PASS lane_spread  SS: 49.4 to 52.9 ps per lane, 58.8 ps lane to lane;
                     FF: 17.8 to 22.8 ps, 37.6 ps
   FAIL clock_tree   SS: clk_core skew 88.1 ps (287.3 to 375.5 ps), insertion 375.5 ps;
                     clk_tx 345.7 ps (met)
   PASS clock_tree   FF: clk_core skew 77.9 ps, insertion 277.8 ps; clk_tx 231.0 ps
   FAIL idle_power   27.32% of full load (4.902 mW idle, 17.943 mW full)
   FAIL timing_model 13 of 64 arcs off at SS, 12 at TT and at FF (io_out_last,
                     io_out_valid, pready, io_out_addr, io_out_data among them);
                     run again with the corrected check of 2c8ca29 on the same
                     models: 2 arcs off at each corner, scan_out[0] and [27]

This is the run of main that the release-1.0 record asked for. It closes
electrical (its pending row is removed) and leaves slack at -15.0 ps
setup and -0.9 ps hold, both on capture inputs.
