==================================================
tree-moves-1: tree buffers moved in the tree stage
==================================================

Release-1.4's ECO moves the tree buffers that stand far from their loads,
but it times what it moves on placement estimates until its route, and its
clock tree still missed (runs/release-1.4.rst). Trial tree-moves-1 (branch
tree-moves, 4b899d2, not merged) makes the same kind of move in the tree
stage, right after the builder and the split of far leaves, so that the
stage's own balancing, the repair and the routes all see the buffers where
they stand. A builder buffer (``clkbuf_*``) that drives three or more
buffers, and that stands more than 20 um from their mean place, moves
there; buffers that drive a clock gate or the free tap stay. No slew limit
is used, since the stage has no extracted wires.

It ran from release-1.3's placed database, which is release-1.4's too,
with make told not to remake the earlier stages, at 8 threads::

   make -o build/flow/1_synth.v -o build/flow/2_floorplan.odb -o build/flow/3_pdn.odb \
        -o build/flow/4_place.odb build/flow/5_1_tree.odb
   make (the same, and -o build/flow/5_1_tree.odb) build/flow/5_cts.odb
   make (the same, and -o build/flow/5_cts.odb) build/flow/6_1_grt.odb

.. image:: tree-moves-1.png
   :width: 640

The picture is the global-route stage's placement (6_1_grt). It moved 28
buffers (FLW-0153), among them the free subtree's third level
(``clkbuf_3_0_0`` 116.4 um, ``clkbuf_3_1_0`` 87.2 um, ``clkbuf_3_4_0``
48.9 um), the ``head_data`` gate's third level (up to 79.8 um), three
``clk_tx`` second-level buffers (64.4 to 112.2 um) and one ``clk_ack``
buffer (46.0 um). The stage's balancing then read the widest ``clk_core``
branch at 53.3 ps instead of 139.1 ps, and moved 2 of the 5 ``clk_tx``
gates up the tree instead of all 5.

The clock figures below are the flow's reports on placement estimates
(5_1_tree) and on global-route estimates (6_1_grt), latest against earliest
register, rising edge; they are not the clock-tree check's routed figures.

=========================  ======================  ======================
Figure                     release-1.3 and 1.4     tree-moves-1
=========================  ======================  ======================
clk_core at SS, tree       229.1 to 410.5 ps       239.4 to 383.1 ps
clk_core at FF, tree       166.1 to 319.1 ps       162.6 to 265.7 ps
clk_tx at SS, tree         278.8 to 386.7 ps       290.3 to 396.6 ps
clk_ack at SS, tree        129.6 to 193.3 ps       128.1 to 170.7 ps
Setup WNS at SS, 5_cts     -99.0 ps                -159.6 ps
Hold WNS at FF, 5_cts      -79.7 ps                -92.8 ps
clk_core at SS, GRT        237.1 to 400.1 ps       246.1 to 415.9 ps
clk_core at FF, GRT        172.4 to 306.1 ps       166.4 to 317.8 ps
clk_tx at SS, GRT          277.3 to 604.3 ps       298.3 to 597.0 ps
Setup WNS at SS, 6_1_grt   -78.6 ps                -170.0 ps
Hold WNS at FF, 6_1_grt    -85.9 ps                -100.0 ps
Overflow, 6_1_grt          0                       0
=========================  ======================  ======================

The worst setup path after the tree stage's repair is in both runs the core
reset synchronizer (``u_core_rst.stage2``) to the clock-gate enables
(``u_sts_core.u_hold_gate`` first); the later stages close it in
release-1.4. At global route the trial's worst path is still that one
(-170.0 ps), and ``cap_close_valid`` to the capture field gate follows
(-115.4 ps), where release-1.3 had the capture gate enables at -78.6 ps.

Judged at global route, the moves did not pay. On placement estimates they
took 27 ps off the latest ``clk_core`` register, but on the global route's
wires the latest register ended 15.8 ps later than in release-1.3, now on
a gated branch (``u_log_manager.u_bank[2].hold_data[10]``) instead of the
free subtree, and setup lost 91 ps at SS. A moved buffer's wire lies on
its input, which the stage's balancing and the builder's estimates read
more kindly than the global route does. The trial was not carried on to
the route; the free subtree's clustering in the builder, not the place of
its buffers, is what is left to try.
