==================================================================
sram-branch: SRAM clocks timed against their writers
==================================================================

In make-4 every SRAM clock hung on a BUFx4f beside its pin, fed from the
net above the nearest free leaf. It arrived at 380 to 441 ps at SS, while
the registers that write each SRAM are clocked at 343 to 368 ps on average.
Hold at the SRAM inputs (the macro's hold is 50 ps) then took 5,205 hold
buffers at the clock-tree stage, and those buffers sat in the write paths
that set the worst setup slack at global route (log bank 6, -97.5 ps).

Each trial ran flow/cts.tcl on make-4's placed database at 4 threads.
Arrivals are at SS on placement wires with the clock layer's resistance.
Figures of the project's clock-tree check are for the tree-stage database.

Tree-stage trials
=================

=====  ==========================================  ==================================
Trial  Change                                      Result
=====  ==========================================  ==================================
1      One repeater at the gate block drives all   Gate clock pins at 174 to 178 ps
       92 gates and the free tap; each SRAM         (54 ps of wire in the block, 63 ps
       buffer on the tap whose estimated reach      in the repeater); SRAM clocks 372
       meets its writers                           to 428 ps against 356 ps. Insertion
                                                   529.0 ps, skew 169.7 ps. Withdrawn
2      The builder's last level kept, moved to     Insertion 431.5 ps, skew 111.0 ps
       the middle of its gates; each SRAM on a     (FF 331.1 and 100.4 ps); SRAM
       branch of its own from the free tap (a      clocks from 14 ps early to 37 ps
       BUFx12f halfway, one at the pin) with       late against their writers, the
       delay cells to its writers' mean            latest banks 8 and 9
3      Trial 2 with the free registers on four     Widest branch 124.4 ps, latest
       quadrant taps and the repeater at the gate  middle 321.0 ps. Withdrawn without
       block                                       the check
4      Trial 2, and a gate whose enable misses     20 gates; capture gate enables
       setup takes its delay ahead of it           18 ps better. Insertion 429.7 ps,
                                                   skew 111.2 ps (FF 338.5, 109.1 ps)
5      Trial 4 with the SRAMs off the tree while   Free branch 52.2 ps wide (was
       the branches are balanced (07229c1)         65.5 ps). Insertion 427.8 ps,
                                                   skew 109.4 ps (FF 338.5, 109.2 ps)
=====  ==========================================  ==================================

The wire behind the trunk repeater stayed at 54 ps in trial 2, although its
eight loads moved beside the gates. The kit's M5 has 19.3 ohm per um, so 50
um of wire into eight BUFx16f inputs (about 40 fF) costs about 39 ps in
resistance times load alone. From the south pin to the gates, the tree
spends 160 to 190 ps at SS (root 27 ps, repeater 63 ps, taps 117 to 157 ps,
gate outputs 188 ps) before any branch, so the insertion limit of 350 ps
leaves 160 ps for branches that reach 150 um. No trial met the clock-tree
figures.

Trial 2 to global route
=======================

Trial 2 ran on through the repair and global route of the flow of
2a39df6 (a checkout of its own, 4 threads). The layout after global route:

.. image:: sram-branch.png
   :width: 640

The flow's two-corner reports, against make-4 on the same placement::

   6_1_grt  setup WNS (SS)  -43.0 ps   -4,569.7 ps TNS
            hold WNS (SS)   +27.3 ps   hold WNS (FF)  -79.5 ps (link0_data[15])
            cells 63,237, 10,233 um2

=======================================  ===========  ===========
Figure                                   make-4       trial 2
=======================================  ===========  ===========
Setup WNS at SS, global route            -97.5 ps     -43.0 ps
Setup TNS at SS, global route            -5,547 ps    -4,570 ps
Setup WNS at SS, clock-tree stage        -52.2 ps     -61.4 ps
Hold buffers, clock-tree stage           8,055        5,950
 of which at SRAM inputs                 5,205        3,140
Hold buffers, global route               10,541       8,257
 SI / SRAM input / input port / other    1,738 /      1,639 /
                                         5,324 /      3,208 /
                                         856 /        1,677 /
                                         2,623        1,733
Cells, global route                      65,567       63,237
=======================================  ===========  ===========

The worst endpoint at the clock-tree stage moved to a capture gate's
enable (-59.3 ps against -50.5 ps), which trial 4 answers. The FF hold
figure is a lane output, which the flow's two-corner session times wrongly
(make-2); sign-off times the lanes against their forwarded clocks. Trial 5
is committed in 07229c1 and runs in make-5. Trials 4 and 5 were not taken
beyond the tree stage on their own.
