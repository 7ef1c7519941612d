==================================================================
tree-root: clk_core gates at the root, branches balanced behind them
==================================================================

make-2's idle power (39.45% of full load) came from the clock buffers ahead
of the gates: delay chains that held the free leaves back to the gated
branches, and a trunk that reached every gate. The tree was rebuilt so that
every ``clk_core`` gate stands around the root in the band, each with a
driver and a tree of its own, and the ungated registers hang on one free
tap there (plan section 5.1). Each branch is delayed behind its gate, where
the delay stops with the clock. The scripts were tried stage by stage on
two placed databases. No run in this record was routed in detail, and all
figures are estimates on placement or global-route wires.

Tree stage on the placed database of make-2
===========================================

Each trial ran flow/cts.tcl at 4 or 8 threads on the placed database of the
a90ada8 flow (RTL of e22fec9). Arrivals are at SS, on placement wires with
the clock layer's resistance (M5), per branch behind each gate or the free
tap.

=====  ============================================  ============================
Trial  Change                                        Result
=====  ============================================  ============================
1      Gates placed around the root                  The tree builder moved every
                                                     gate back toward its sinks
                                                     (its sink region spanned
                                                     8.8 to 256.5 um)
2      Gates held FIRM while the builder runs        Gate outputs at 150 ps;
                                                     balancing crept 364 to 395 ps
3      Target fixed by the first pass; clk_tx        ``clk_tx`` groups 106 to 166 ps
       registers moved east after placement          (were up to 420 ps);
                                                     ``clk_core`` 334 to 400 ps
4      Root drives every gate on one net             Gate clock pins at 384 ps
                                                     (100 um and 98 pins); withdrawn
5      Root at the pin drives the last level         ``clk_core`` 334.7 to 400.8 ps
6      No balancing, to read the branches as built   Latest middles 367 and 352 ps
                                                     (``u_comp_select`` data gate,
                                                     a compressor slice in the
                                                     west strip)
7      A BUFx12f driver after each gate, a repeater  Latest natural branch middle
       across the south row, no dummy loads          367 to 310 ps; ``clk_core``
                                                     277.0 to 343.5 ps
=====  ============================================  ============================

The gate drivers mattered most: an ICGx2 drove the wire to its branch's first
buffer, up to 150 um away, and took 60 to 80 ps doing so.

Integration run int-1 (f2e409c)
===============================

The flow of f2e409c (tree of trial 7) and the RTL of d7349ed (crossing hold
and rotation selects gated) ran from synthesis through global route in a
checkout of its own. Global route met no overflow, but its repair took
3,104 s and ended at -271.6 ps at SS. Two causes were read off the report:

::

   -271.6  u_framer.flit_index[0] -> frame_count[15]      (clk_tx)
   -163.8  cap_valid -> u_capture.u_field_gate.u_icg/ENA
           input569 -> port_hold_212516985 -> port_hold_138716247 -> port_hold_30415164
           gate clock 97.7 ps, ICG setup 78.1 ps
   -59.3   u_tx_rst.stage2 -> u_tx_fifo.rd_gray[2]

The ``clk_tx`` registers moved east after placement had left their logic in
the south-west, so the counter and the transmit reset crossed the die twice.
The move was withdrawn. The input-hold cells stood after the port buffer,
ahead of the fan-out to both the capture registers and the enables of the
gates at the root. They now stand at the last pin that only the port's paths
pass (a9a31b3, 7fde105).

Integration run int-2 (7fde105, placement of the port-buffer change)
=====================================================================

The layout after global route of int-2:

.. image:: int-2.png
   :width: 640

The same checkout ran again from placement with the flow of a9a31b3 for the
tree and 7fde105 for global route, so that the port buffers and lane outputs
were placed at their pins before global placement. The project's clock-tree
check, run on each tree-stage database (placement wires with the platform's
clock resistance), compares the trees:

====================================  ==========  ===========  ===========
Figure (own check, tree stage)        make-2      int-2        int-2, SLVT
                                      tree                     delay cells
====================================  ==========  ===========  ===========
``clk_core`` insertion, SS            480.6 ps    416.4 ps     425.5 ps
``clk_core`` skew, SS                 135.2 ps    95.1 ps      91.5 ps
``clk_core`` insertion, FF            360.5 ps    330.0 ps     334.4 ps
``clk_core`` skew, FF                 124.2 ps    109.4 ps     94.8 ps
``clk_tx`` insertion, SS              567.4 ps    530.4 ps     530.4 ps
====================================  ==========  ===========  ===========

make-2's tree reached 405.0 ps of insertion and 104.0 ps of skew at SS once
routed, so the same stage-to-route change would put the new tree near the
limits. The last column (ab4f753) makes the branch delay cells SLVT, like
the tree, so that they shrink with it at FF.

The idle-power check, run on that tree-stage database (TT, placement wires,
clocks propagated), gave 26.29% (4.458 mW idle, 16.957 mW full load)
against 39.45% in make-2. The class table of the same database:

=============  ======  =========  ==========
Class          Cells   Idle, dyn  Idle, leak
=============  ======  =========  ==========
Clock, trunk   218     1.357      0.006
Clock, chains  176     0.639      0.001
Clock gates    99      0.039      0.000
Clock, gated   2,082   0.012      0.166
Registers      12,893  1.199      0.036
Other cells    38,854  0.045      0.014
=============  ======  =========  ==========

The chains are now the SRAM feeds, the trunk repeater, the free tap's
delay cells and the ``clk_tx`` balancing; the trunk class holds the free
branch and the ``pclk``, ``clk_ack`` and ``clk_tx`` trees.

At global route int-2 reached -120.4 ps at SS after repair (a log bank's
write data behind a hold buffer, launched 36 ps after the SRAM's clock) and
the input-hold padding left 3 input paths short of hold (int-1: 79), with
1,856 delay cells (int-1: 2,412). Clock-tree repair added 7,482 hold
buffers (int-1: 8,667).

Not run: detailed route, sign-off and the project's other checks on int-1
and int-2. Those figures come from make-3, which ran the flow of 18f9e27
from a clean checkout.
