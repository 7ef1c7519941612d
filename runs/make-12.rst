====================================================================
make-12: far-leaves and the ECO's late-branch trim on main, full run
====================================================================

A full run of main with two branches merged: far-leaves (far sink groups
fed from near them, runs/far-leaves.rst) and late-trim (the ECO trims
late clock branches, repeats nets that are slow on extracted wires and pads
input paths to 30 ps, runs/late-trim.rst). It ran at 8 threads from a clean
checkout of 193b563 with an empty build folder, by ``make signoff``.

While the route stage ran, late-trim's next commit (8cd3e49) was merged
into the run's checkout as 9673a6d. That commit changes only flow/eco.tcl
and ECO settings in flow/settings.tcl: a trim target of 332 ps in place of
338 ps, the tree's BUFx8 feed cells counted as delay cells, no feed whose
driver stands over 10 um away, and more log lines. The ECO and every stage
after it therefore ran with 9673a6d. The stages before the ECO read no
changed setting. Their databases were byte for byte those of far-leaves'
build, which ran the same code from release-1.1's placed database:
placed, tree, clock-tree and global-route databases compared by checksum.

The newer settings file made the ``make -k checks`` step of ``make
signoff`` start to rebuild the flow from synthesis. That rebuild was
stopped at placement: its synthesis netlist and floorplan were byte for
byte the run's own. The own checks then ran by ``make -k checks``, with
make told not to remake any flow database.

Sign-off first failed only on rebuilt, since the committed views were
release-1.1's. The views of this build were then committed (6407b59), and
``signoff run --only rebuilt`` passed 6 of 6.

ECO log::

   FLW-0124 clocks after repair: clk_core registers at 277.8 to 350.3 ps, clk_tx up to 374.5 ps at SS
   FLW-0139 15 delay cells removed from branches ending after 332.0 ps
   FLW-0124 clocks after trim round 2: clk_core registers at 277.8 to 345.9 ps, clk_tx up to 327.2 ps at SS
   FLW-0142 97 nets over the slew limit on extracted wires before design repair; 8 repeaters on 5 of them that it left
   FLW-0128 slew swaps: 2 drivers faster, 0 put back for hold; 0 slew violations left

.. image:: make-12.png
   :width: 640

Sign-off (``signoff run`` in ``make signoff``): 29 passed; failed:
rebuilt (the committed views were release-1.1's); not applicable: frozen,
antenna, levels, faults::

   PASS  slack        setup +1.9 ps at SS (u_tx_fifo.rd_addr[1] to u_framer.crc[7]);
                      hold +0.1 ps at FF (head_last_beat[0] to head_pop)
   PASS  electrical   slew 315.6 ps at SS (output833/A), 317.9 ps at FF
                      (_67528_/A1, the tx FIFO read-address net of late-trim's miss)
   PASS  clocks       clock slew 51.3 ps at TT
   PASS  ir           1.89% (13.2 mV)
   PASS  power        139.95 mW

Clock tree on the ECO's database with its extracted wires (the final
database adds only fill; the own check's lines are below):

==========================================  ===========  ===========  ===========
Figure                                      release-1.1  late-trim    make-12
==========================================  ===========  ===========  ===========
clk_core skew at SS (80 allowed)            89.8 ps      68.5 ps      65.8 ps
clk_core insertion at SS (350 allowed)      377.5 ps     355.2 ps     352.4 ps
clk_tx insertion at SS (350 allowed)        330.0 ps     352.6 ps     330.5 ps
Setup WNS at SS (sign-off)                  +0.6 ps      +0.5 ps      +1.9 ps
Hold WNS at FF (sign-off)                   +1.7 ps      +2.7 ps      +0.1 ps
==========================================  ===========  ===========  ===========

The latest clk_core registers are now on the free branch:
``u_capture.held_beats[3]`` at 352.4 ps, with ``log_used``, ``log_free`` and
other capture registers at 351.6 to 351.9 ps. Their path has no delay cell
left to trim: root, trunk, free tap, one BUFx12f feed, then five levels of
the builder's free subtree. The subtree's root stands at (142.7, 88.3) um,
45 um from the free tap. Its third level drives a leaf buffer 66 um away,
at 66.4 ps of slew, and the leaf takes 36 ps to its registers. The free
branch spreads from about 297 to 352 ps, so its far leaves set the
insertion. Trimming cannot move that, and removing the free branch's feed
would pull its early end below the clock's earliest register.

Own checks (``make -k checks``, make told not to remake any flow
database)::

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains, the longest 481 flops
   FAIL clock_tree   SS: clk_core insertion 352.4 ps (skew 65.8 ps, clk_tx 330.5 ps met)
   PASS clock_tree   FF: skew 61.9 ps, insertion 253.8 ps, clk_tx 239.8 ps
   PASS lane_spread  SS: 51.8 to 55.0 ps per lane, 58.7 ps lane to lane
   FAIL idle_power   26.96% (4.875 mW idle, 18.079 mW full)
   PASS slvt_share   3.83%
   PASS utilization  50.11%
   PASS timing_model every sampled arc within 2.0 ps or 1% at SS, TT, FF

Outcome: merged into main (6407b59), since its sign-off passes and its
clock tree misses only the insertion, by 2.4 ps, against release-1.1's
skew and insertion misses. Release 1.1 (def6786) stays the release. Still
to come is one ``make signoff`` of main from a clean checkout, as a
release run.
