=====================================================================
late-trim: the ECO trims late clock branches (f2223e3), not merged
=====================================================================

Cause, read on trial far-leaves' build (runs/far-leaves.rst): its sign-off
failed on slew, input hold and the clock insertion, and each miss came from
what the ECO decides on estimates and then routes again.

- Clock: the tree stage sets its delay cells on placement estimates. On
  the route's extracted wires, 136 clk_core registers ended between 350
  and 354.9 ps, and ``cfg_tx_hold`` (clk_tx) at 377.6 ps behind three delay
  cells fed over 90 um.
- Slew: the ECO's design repair judges a net on its placement estimate. A
  93 um net that was at 336.7 ps on the route's wires kept one buffer
  driving its seven loads, and reached 365.2 ps after the ECO's route.
- Input hold: the cap_addr paths into capture_addr, padded to 20 ps, came
  out of the ECO's route at -6.7 ps at FF.

Changes (branch late-trim, f2223e3, from far-leaves):

- Late clock branches: after the clock repair, the ECO removes delay cells
  while a register of clk_core or clk_tx ends after 338 ps at SS. It takes
  the cell nearest to the late register first, and only while the earliest
  register below that cell stays at or after its clock's earliest.
- Extracted slew: a net that is over the slew limit on the extracted wires
  and that design repair leaves as it was gets repeaters toward its loads
  more than 30 um from its driver.
- Input padding aims 30 ps.

It ran at 8 threads from a copy of far-leaves' routed database (the stages
before the ECO unchanged), through the ECO, fill, views and ``make
signoff``. Sign-off was run without this run's views committed. Of the own
checks, clock tree and lane spread were run by their make targets on the
same build; the other own checks were not run, since the ``make -k
checks`` of ``make signoff`` began to rebuild the flow from synthesis on
a newer settings file and was stopped.

ECO log::

   FLW-0124 clocks after repair: clk_core registers at 277.8 to 350.3 ps, clk_tx up to 374.5 ps at SS
   FLW-0138 clk_feed_55 removed: cfg_tx_hold$_SDFFE_PN0P_ at 374.5 ps behind it
   (eight more: clk_feed_54 of the same chain, the record beats 3 and 4,
   rec_data, and four log-bank SRAM branches)
   FLW-0124 clocks after trim round 1: clk_core registers at 277.8 to 345.9 ps, clk_tx up to 347.4 ps at SS
   FLW-0142 97 nets over the slew limit on extracted wires before design repair; 8 repeaters on 5 of them that it left
   FLW-0078 1364 delay cells on input paths, 10 input paths still missing hold
   FLW-0111 after ECO: 20 slew and 0 capacitance violations

.. image:: late-trim.png
   :width: 640

===========================================  ==============  ===============
Figure                                       far-leaves      late-trim
===========================================  ==============  ===============
Setup WNS at SS (sign-off)                   +1.5 ps         +0.5 ps
Hold WNS at FF (sign-off)                    -6.7 ps         +2.7 ps
Pins over the slew limit (sign-off)          12              20
clk_core skew at SS (80 allowed)             66.9 ps         68.5 ps
clk_core insertion at SS (350 allowed)       354.9 ps        355.2 ps
clk_core skew at FF                          55.9 ps         54.4 ps
clk_tx insertion at SS (350 allowed)         377.6 ps        352.6 ps
Lane spread at SS, per lane / lane to lane   54.9 / 58.3 ps  54.9 / 58.3 ps
===========================================  ==============  ===============

Sign-off (``signoff run``): SIGNOFF FAIL, 28 passed; failed: electrical,
rebuilt (the committed views are release-1.1's)::

   FAIL  electrical  slew: 20 pins over, worst _67528_/A1 348.4 ps (320 allowed)
   PASS  slack       setup +0.5 ps at SS (u_tx_fifo.rd_addr[1] to u_framer.crc[12]),
                     hold +2.7 ps at FF

Reading the result:

- Input hold met: the 30 ps padding held through the route.
- Slew: the far-leaves net is mended (net2479 behind two repeaters). But
  the 20 pins now lie on another net, ``net3404``. It is a 61-load branch
  of the tx FIFO read address that the ECO's own design repair buffered
  with a BUFx24 (``load_slew3404``), on an estimate, and that its route
  took to 348.4 ps.
- Clocks, on the ECO's database with its extracted wires (the
  ``clocks after`` lines above are the ECO's view before its route):

  - clk_tx fell from 377.6 to 352.6 ps.
  - clk_core stayed at 355.2 ps. Its latest registers, ``select_addr``
    behind the compressor select's field gate, were not trimmed, because
    the ECO's view had them early: their clock passes a repair buffer that
    the ECO itself added, fed over 47 um, and that buffer was estimated
    until the route.
  - clk_tx's latest registers, the config crossing and the tx reset
    synchronizer, stand behind two BUFx8 feed cells of the tree, which
    this version did not count as delay cells.

Outcome: the change closes input hold and part of clk_tx, not the clock
insertion or slew, so it is not merged. The branch late-trim keeps it.
Its next commit (8cd3e49) lowers the target to 332 ps and trims the tree's
BUFx8 feed cells too. Make-12 runs that commit.
