=========
Run table
=========

Every run of the flow that decided something is listed below, with its
record. Timing is at the SS corner with 5% derate (10% on the SRAMs), setup
uncertainty and ideal clocks before the clock tree. Figures come from each
run's own reports.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS, ps
     - TNS, ns
     - Hold WNS, ps
     - Overflow
     - DRC
     - Cells
     - Cell area, um2
     - Record
   * - place-crc
     - before 432da14
     - placement
     - -2,582 (start of repair)
     - -2,368
     - not read
     - not run
     - not run
     - 53,447
     - 9,145
     - place-crc.rst
   * - synth-slices
     - d787416 and 432da14
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 53,179 (8) / 50,485 (4)
     - 7,106 / 6,767
     - synth-slices.rst
   * - place-trial
     - dbff7ec, SLICES = 8
     - placement
     - -117.0
     - -13.2
     - +9.3
     - not run
     - not run
     - 53,670
     - 9,155
     - place-trial.rst
   * - place-fix
     - e22fec9, SLICES = 4
     - placement
     - -0.4
     - -0.0004
     - +9.0
     - not run
     - not run
     - 52,059
     - 8,958
     - place-fix.rst
   * - place-wip-1
     - working tree between 4fd7eb7 and e22fec9, full repair
     - placement
     - -169.3
     - -2.6
     - +9.0
     - not run
     - not run
     - 51,217
     - not read
     - none; intermediate steps towards place-fix
   * - place-wip-2
     - working tree between 4fd7eb7 and e22fec9, CI repair
     - placement
     - -94.4
     - -3.5
     - +9.1
     - not run
     - not run
     - 50,900
     - not read
     - none; intermediate steps towards place-fix
   * - place-wip-3
     - working tree between 4fd7eb7 and e22fec9, CI repair
     - placement
     - -15.2
     - -0.091
     - +9.1
     - not run
     - not run
     - 51,882
     - not read
     - none; intermediate steps towards place-fix
   * - place-wip-4
     - working tree between 4fd7eb7 and e22fec9, full repair
     - placement
     - -6.8
     - -0.021
     - +9.1
     - not run
     - not run
     - 51,892
     - not read
     - none; intermediate steps towards place-fix
   * - route-1
     - e22fec9, SLICES = 4
     - routed, GDS, full sign-off
     - -32.5 (signoff, SS)
     - -0.45 (37 endpoints)
     - -45.6 (signoff, SS)
     - 0
     - 1 router marker
     - 67,413
     - 10,591
     - route-1.rst
   * - route-sram
     - e22fec9, SLICES = 4
     - routed, GDS, full sign-off
     - -113.4 (signoff, SS)
     - -5.69 (180 endpoints)
     - -83.1 (signoff, SS)
     - 0
     - 1 router marker
     - 63,169
     - 10,289
     - route-sram.rst
   * - make-1
     - e22fec9, flow of 5a21aad
     - ``make signoff`` from a clean checkout
     - -32.5 (signoff, SS)
     - -0.45 (37 endpoints)
     - -45.6 (signoff, SS)
     - 0
     - 1 router marker
     - 67,413
     - 10,593
     - make-1.rst
   * - route-2
     - e22fec9, flow of e22d7b1
     - routed, GDS, full sign-off
     - -45.2 (signoff, SS)
     - -0.35 (32 endpoints)
     - -22.5 (signoff, FF)
     - 0
     - 1 router marker
     - 67,269
     - 10,613
     - route-2.rst
   * - make-2
     - e22fec9, flow of a90ada8
     - ``make signoff`` from a clean checkout
     - -36.5 (signoff, SS)
     - -0.89 (55 endpoints)
     - -13.4 (signoff, FF)
     - 0
     - 1 router marker
     - 68,541
     - 10,684
     - make-2.rst
   * - tree-root trials
     - e22fec9, flows from c6733fe to f2e409c
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - tree-root.rst
   * - int-1
     - d7349ed, flow of f2e409c
     - global route
     - -271.6
     - -5.17
     - +15.0 (SS)
     - 0
     - not run
     - 68,775
     - 10,721
     - tree-root.rst
   * - int-2
     - d7349ed, flows of a9a31b3 and 7fde105
     - global route
     - -120.4
     - -8.44
     - +13.3 (SS)
     - 0
     - not run
     - 65,744
     - 10,426
     - tree-root.rst
   * - make-4
     - 2a39df6 (RTL of d7349ed), clean checkout
     - ECO stage (stopped, GRT-0703)
     - -97.5 (global route)
     - -5.55
     - +28.8 (SS), -70.9 (FF, lane output)
     - 0
     - 0 (router)
     - 65,567
     - 10,412
     - make-4.rst
   * - sram-branch trials
     - d7349ed, flows of ddeed7c and 07229c1
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - sram-branch.rst
   * - sram-branch trial 2
     - d7349ed, flow of 2a39df6 after the tree
     - global route
     - -43.0
     - -4.57
     - +27.3 (SS), -79.5 (FF, lane output)
     - 0
     - not run
     - 63,237
     - 10,233
     - sram-branch.rst
   * - make-5
     - 07229c1, then 5e8a30d from the ECO stage (RTL of d7349ed), clean checkout
     - sign-off
     - +2.2 (sign-off)
     - 0
     - -2.3 (FF, sign-off)
     - 0
     - 0
     - 64,638
     - 10,361
     - make-5.rst
   * - release-1.0
     - 894c9cc, clean checkout (release run)
     - sign-off
     - -26.0 (sign-off)
     - -0.071
     - -7.2 (FF, sign-off)
     - 0
     - 0
     - 65,519
     - 10,431
     - release-1.0.rst
   * - eco-7
     - make-5's routed database, ECO stage of c1f24b8
     - sign-off
     - -15.0 (sign-off)
     - -0.029
     - -0.9 (FF, sign-off)
     - 0
     - 0
     - 64,919
     - 10,388
     - eco-7.rst
   * - make-6
     - a8df636, full run from an empty build folder
     - sign-off
     - -15.0 (sign-off)
     - -0.029
     - -0.9 (FF, sign-off)
     - 0
     - 0
     - 64,879
     - 10,388
     - make-6.rst
   * - eco-8
     - make-6's routed database, ECO stage of f55e21a
     - sign-off
     - +1.4 (sign-off)
     - 0
     - -3.3 (FF, sign-off)
     - 0
     - 0
     - 65,706
     - 10,466
     - eco-8.rst
   * - eco-9
     - make-6's routed database, ECO stage of 0e24b6f
     - sign-off
     - +6.2 (sign-off)
     - 0
     - -1.6 (FF, sign-off)
     - 0
     - 0
     - 65,706
     - 10,466
     - eco-9.rst
   * - eco-10
     - make-6's routed database, ECO stage of b90de72
     - sign-off
     - -17.9 (sign-off)
     - -0.038
     - -1.8 (FF, sign-off)
     - 0
     - 0
     - 65,360
     - 10,431
     - eco-10.rst
   * - eco-11
     - make-6's routed database, ECO stage of 3a29574 (input padding 20 ps alone)
     - stopped in the ECO stage once eco-10 was read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - eco-10.rst (last paragraph)
   * - eco-12
     - make-6's routed database, ECO stage of a02e024 (on main as 31ad592)
     - sign-off
     - -17.7 (sign-off)
     - -0.037
     - +0.4 (FF, sign-off)
     - 0
     - 0
     - 65,652
     - 10,452
     - eco-12.rst
   * - eco-13
     - make-6's routed database, ECO stage of a29059e
     - sign-off
     - -17.2 (sign-off)
     - -0.052
     - +1.3 (FF, sign-off)
     - 0
     - 0
     - 65,652
     - 10,452
     - eco-13.rst
   * - eco-14
     - make-6's routed database, ECO stage of da0612b
     - sign-off, stopped after power
     - -13.3 (sign-off)
     - -0.037
     - +1.8 (FF, sign-off)
     - 0
     - 0
     - 65,655
     - 10,451
     - eco-14.rst
   * - eco-15
     - make-6's routed database, ECO stage of b85e21f
     - sign-off
     - -8.4 (sign-off)
     - -0.024
     - -0.5 (FF, sign-off)
     - 0
     - 0
     - 65,655
     - 10,451
     - eco-15.rst
   * - eco-16
     - make-6's routed database, ECO stage of 544cf09 (main's flow since 3af65d6)
     - sign-off and own checks
     - +0.6 (sign-off)
     - 0
     - +1.7 (FF, sign-off)
     - 0
     - 0
     - 66,313
     - 10,513
     - eco-16.rst
   * - eco-17
     - make-6's routed database, ECO stage of the commit that adds eco-17.rst (shared procedures, no change in behaviour)
     - ECO stage
     - as eco-16 (database byte for byte equal)
     - as eco-16
     - as eco-16
     - 0
     - 0
     - as eco-16
     - as eco-16
     - eco-17.rst
   * - make-9
     - f2a4fe8, a full run from an empty build folder
     - views (the machine was replaced before it ended; its build is lost)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row; its ECO database was byte for byte eco-16's (release-1.1.rst)
   * - make-10
     - def6786, a full run from an empty build folder
     - detailed route (the machine was replaced; its build is lost)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row
   * - release-1.1
     - def6786, clean checkout and empty build folder, then --release
     - sign-off, own checks and release sign-off
     - +0.6 (sign-off)
     - 0
     - +1.7 (FF, sign-off)
     - 0
     - 0
     - 66,353 (sign-off)
     - 10,515 (sign-off)
     - release-1.1.rst
   * - route-share
     - release-1.1's global-route database, route and ECO of a3214be (shared detailed-route procedure)
     - ECO
     - as release-1.1 (database byte for byte equal)
     - as release-1.1
     - as release-1.1
     - 0
     - 0
     - as release-1.1
     - as release-1.1
     - route-share.rst
   * - far-leaves
     - 77b98ad (branch far-leaves, not merged) from release-1.1's placed database
     - sign-off and own checks
     - +1.5 (sign-off)
     - 0
     - -6.7 (FF, sign-off, 17 input endpoints)
     - 0
     - 0
     - not read
     - not read
     - far-leaves.rst
   * - late-trim
     - f2223e3 (branch late-trim, not merged) from far-leaves' routed database
     - sign-off; own checks clock tree and lane spread only
     - +0.5 (sign-off)
     - 0
     - +2.7 (FF, sign-off)
     - 0
     - 0
     - not read
     - not read
     - late-trim.rst
   * - make-12
     - 193b563 from a clean checkout, ECO onward with 9673a6d (ECO settings only); views committed as 6407b59
     - sign-off and own checks
     - +1.9 (sign-off)
     - 0
     - +0.1 (FF, sign-off)
     - 0
     - 0
     - 66,659
     - not read
     - make-12.rst
   * - make-13
     - bf32a15 from a clean checkout, meant as main's release run
     - sign-off and own checks
     - +0.2 (sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - 0
     - 0
     - 66,659
     - 10,541
     - make-13.rst
   * - free-trim (first)
     - the upsized-feed change alone, uncommitted (later part of d682242), from make-12's routed database; stopped in the ECO
     - ECO (stopped after the trimming kept clk_feed_305)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - free-trim.rst (the first run, stopped)
   * - free-trim-1
     - d682242 (branch free-trim) from make-12's routed database
     - sign-off slack, electrical, clocks, routing and drc; clock-tree check
     - +3.7 (sign-off)
     - 0
     - +1.8 (FF, sign-off)
     - 0
     - 0
     - not read
     - not read
     - free-trim.rst
   * - free-trim-2
     - da0ed7e (branch free-trim) from make-12's routed database
     - sign-off slack, electrical, clocks, routing and drc; clock-tree check
     - +0.3 (sign-off)
     - 0
     - +2.1 (FF, sign-off)
     - 0
     - 0
     - not read
     - not read
     - free-trim.rst
   * - free-trim-3
     - eb5cc08 (branch free-trim) from make-12's routed database, twice (byte for byte equal); views committed as 314f460
     - sign-off and own checks
     - +1.7 (sign-off)
     - 0
     - -3.8 (FF, sign-off)
     - 0
     - 0
     - 66,642
     - 10,548
     - free-trim.rst
   * - free-trim-4
     - d8aac78 (branch free-trim, merged as 6e37633) from make-12's routed database; views committed as 0e9a704
     - sign-off (SIGNOFF PASS) and own checks
     - +1.3 (sign-off)
     - 0
     - +2.2 (FF, sign-off)
     - 0
     - 0
     - 67,982
     - 10,646
     - free-trim.rst
   * - eco-tidy
     - e304fc9 (branch eco-tidy), ECO stage alone on free-trim-4's routed database, outside make
     - ECO (database byte for byte free-trim-4's)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - eco-tidy.rst
   * - make-14
     - ec83534, a full run from an empty build folder, meant as main's release run
     - ECO (the machine was replaced; its build is lost)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row; every database up to the detailed route (6_2_route.odb) was byte for byte make-13's
   * - make-15
     - 3e25f93, a full run from an empty build folder, meant as main's release run
     - global route (the machine was replaced; its build is lost)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row
   * - release-1.2
     - 3e25f93, clean checkout and empty build folder, then --release
     - sign-off, own checks and release sign-off
     - +1.3 (sign-off)
     - 0
     - +2.2 (FF, sign-off)
     - 0
     - 0
     - 67,982 (sign-off)
     - 10,646 (sign-off)
     - release-1.2.rst
   * - release-1.3
     - 5abaa1b, clean checkout and empty build folder; views committed as e39a2e6, then --record and --release
     - sign-off, own checks and release sign-off
     - -21.8 (sign-off)
     - -0.102
     - -1.8 (FF, sign-off)
     - 0
     - 0
     - 67,527 (sign-off)
     - 10,604 (sign-off)
     - release-1.3.rst
   * - late-leaf-1
     - b7efef6 (branch late-leaf, not merged) on release-1.3's routed database
     - ECO, stopped at its register moves
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - release-1.3.rst
   * - release-1.4
     - f69c30a (branch relocate), ECO onward on release-1.3's routed database, whose stages are byte for byte a clean build's; views committed as 2ca15c3, then --record and --release
     - sign-off, own checks and release sign-off
     - +0.9 (sign-off)
     - 0
     - +1.5 (FF, sign-off)
     - 0
     - 0
     - 67,591 (sign-off)
     - 10,610 (sign-off)
     - release-1.4.rst
   * - release-1.4, first ECO
     - f69c30a before its pad_input_hold mend, on release-1.3's routed database
     - ECO, stopped by a segmentation fault in its input padding
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - release-1.4.rst
   * - release-1.4, clean build
     - f69c30a, clean checkout and empty build folder
     - ECO, stopped at its start once 1_synth.v to 6_2_route.odb equalled release-1.3's byte for byte
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - release-1.4.rst
   * - relocate-2
     - cdc49ea (branch relocate-2, not merged), on release-1.3's routed database
     - ECO, stopped after its tree buffer moves
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - release-1.4.rst
   * - tree-moves-1
     - 4b899d2 (branch tree-moves, not merged), from release-1.3's placed database
     - global route, stopped there
     - -170.0
     - -16.572
     - -100.0 (FF)
     - 0
     - not run
     - 64,101
     - 10,305
     - tree-moves.rst
   * - touch-1
     - c4ed634 (branch touch, not merged) on late-trim's ECO database, outside make
     - touch-up stage
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - touch.rst
   * - touch-2
     - c4ed634 (branch touch, not merged) on make-12's ECO database
     - touch-up stage, stopped by the router (DRT-1231)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - touch.rst
   * - make-11
     - main with far-leaves merged (6a94804, an unlanded branch), a full run from an empty build folder; stopped at detailed route once far-leaves had failed sign-off
     - detailed route (stopped)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row; its synthesis, placed and tree databases were byte for byte those of release-1.1 and far-leaves
   * - make-7
     - 7d7be9a, then a29059e; stopped (superseded by the next commit)
     - power grid, then detailed route
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row
   * - make-8
     - da0612b; stopped once eco-14 had shown the same misses
     - global route
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - this row
   * - eco-6
     - make-5's routed database, ECO stage of 9324917, views committed as 894c9cc
     - sign-off
     - -26.0 (sign-off)
     - -0.071
     - -7.2 (FF, sign-off)
     - 0
     - 0
     - 65,519
     - 10,431
     - eco-6.rst
   * - make-4 ECO trial
     - make-4's routed database, ECO stage of 5e8a30d
     - fill and partial sign-off
     - met (sign-off slack)
     - 0
     - met (sign-off slack)
     - 0
     - 0 (router)
     - not read
     - not read
     - make-4.rst
