============================================================
eco-16: the ECO stage of 544cf09 on make-6's routed database
============================================================

eco-15's ECO, with design repair aiming 35% under the slew limit (208 ps)
instead of 25% (240 ps). Cause, from eco-14: design repair judged the net
to ``_58555_/A2`` by an estimate (224 ps) while its extracted wire gave 273
ps, and the ECO's route then took it to 320.8 ps; a net under its
estimate needs the lower target to be repaired at all. It ran at 8 threads
on a copy of make-6's databases up to detailed route, then fill, views and
``make signoff`` (sign-off at 6 cores), beside eco-15. Its flow is main's
since the merge 3af65d6, and its views are the committed ones.

.. image:: eco-16.png
   :width: 640

ECO log::

   design repair: 657 slew violations found, 1038 buffers in 518 nets (eco-14: 291, 457 in 256)
   3 repeaters on 3 long nets of SS setup paths under 20 ps
   1156 delay cells on input paths, 10 input paths still missing hold
   5780 nets changed pins or moved, 2551 of them had wires, now removed
   304 nets on SS setup paths under 20 ps, 300 of them had wires, now removed
   0 routing violations after the ECO; no open nets after the ECO
   slew swaps: 1 drivers faster, 0 put back for hold; 0 slew violations left

Sign-off: SIGNOFF FAIL, 28 passed; failed: slack and rebuilt only::

   FAIL  slack       every timing item met; it failed on the pending row alone
                     ("nothing fails under the pending row nikau_cle:slack: remove the row")
   FAIL  rebuilt     its views were not the committed ones when it ran
   PASS  electrical  0 pins over; worst slew _52831_/B2 317.7 ps at SS
   PASS  clocks      clock slew at TT 56.8 ps; clk_core port skew 30.5 ps at SS

Worst slacks (sign-off's own tables)::

   setup SS   +0.6 ps   u_tx_fifo.rd_addr[0] to u_framer.crc[30]
   hold  FF   +1.7 ps   cap_addr[37] to capture_addr[37]
   cap_valid clock-gate enables: +12.1 ps at SS (eco-14: -13.3 ps);
   u_capture.u_field_gate from cap_close_valid: +3.2 ps

Power 139.9 mW, IR drop 1.89% (13.2 mV), 66,353 placed cells, 10,515 um2,
wire 702,524 um.

The enable nets now run on M5-M6 (``net4702`` 65 um of M6, ``net4738``
53 um of M6, the repeater nets 50 to 61 um of M6) and ``_05594_`` is
buffered (its far load is on a buffer's net). The margins are thin: 0.6 ps
of setup, 1.7 ps of hold and 2.3 ps of slew. The design repair margin costs
581 buffers more than eco-14.

Own checks::

   PASS four_state, scan_shift, lane_spread (SS: 48.6 to 52.3 ps per lane, 58.7 ps lane to lane)
   FAIL clock_tree   SS: clk_core skew 89.8 ps, insertion 377.5 ps; FF: skew 80.6 ps (80 allowed)
   FAIL idle_power   27.08% (4.888 mW idle)
   PASS slvt_share (3.80%), utilization (50.11%), timing_model (every arc within 2 ps or 1%)

Sign-off of the committed tree. With eco-16's views committed and the slack
pending row removed (b4ea671), ``signoff run signoff/nikau_cle.toml --out
build/signoff/main_b4ea671 -j 8`` was run from a checkout of b4ea671 on
eco-16's build::

   PASS  rebuilt      6 of 6 items passed
   PASS  slack, electrical, clocks, routing, drc, ir and the rest
   SIGNOFF PASS nikau_cle: 30 passed; not applicable: frozen, antenna, levels, faults

This is a trial database (make-6's route with main's ECO), not a full run
from a clean checkout.
