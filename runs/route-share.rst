=====================================================================
route-share: route and ECO of a3214be on release-1.1's global route
=====================================================================

The route stage and the ECO now call one procedure for detailed routing,
the DRC count and the antenna check (``detailed_route_checked`` in
flow/corners.tcl, commit a3214be), where each had its own copy. To show
that the change leaves the results alone, both stages ran again with it at
8 threads on a copy of release-1.1's databases up to global route (stages
before it unchanged), beside trial far-leaves.

=====================================  =================================
Result                                 Against release-1.1
=====================================  =================================
``6_2_route.odb``                      byte for byte equal (MD5 07a28d3b)
``6_3_eco.odb``                        byte for byte equal (MD5 3a8159b2)
``6_3_eco.spef``                       equal but for its date line
DRC and antenna reports, both stages   byte for byte equal
Logs                                   equal but for folder names in
                                       warnings and run times
=====================================  =================================

The layout is release-1.1's (runs/release-1.1.png). Fill, views and
sign-off were not run on this copy, since their inputs are release-1.1's.
