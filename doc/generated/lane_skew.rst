.. Generated file, written by scripts/check_lane_spread.tcl for run release-1.2 (make reports REPORT_RUN=release-1.2)

==============================
Transmit lane skew at the pins
==============================

:Generator:  ``scripts/check_lane_spread.tcl``
:Run:        release-1.2
:Scripts:    commit 3e25f93
:Database:   ``build/flow/6_final.odb``, SHA-256 8fd0eebc294006c8
:Parasitics: ``build/flow/6_final.spef``, SHA-256 10bba5c9185e3b58

Pin arrivals of the four transmit lanes are timed on the database above with
propagated clocks, at each corner in an OpenROAD session of its own. Data and
frame are launched by the rising edge of ``clk_tx`` and may switch either
way. The lane clock rises on the falling edge of ``clk_tx``, so that edge's
time is taken off its arrival. Late arrivals are compared with late ones and
early with early, as for a skew, and the spread of a lane is the worse of
the two views. The specification limits the spread of a lane's data, frame
and clock arrivals to 60 ps, and that of all four lanes to 150 ps, at SS
and FF.

1 SS corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   423.3     432.6     425.2      432.8      475.3  52.0
0     early  365.0     373.7     366.9      374.0      411.3  46.3
1     late   427.3     436.3     427.7      435.3      481.4  54.1
1     early  368.4     376.6     368.8      375.8      416.4  48.0
2     late   424.8     433.9     425.3      432.9      478.6  53.8
2     early  365.2     373.6     365.9      372.8      412.6  47.4
3     late   427.7     437.2     430.8      438.5      482.7  55.0
3     early  367.6     376.3     370.7      377.8      416.2  48.6
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[18] fall``  423.3    ``link3_clk rise``  482.7    59.4
early  ``link0_data[18] fall``  365.0    ``link1_clk rise``  416.4    51.4
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       52.0    60     pass
1       54.1    60     pass
2       53.8    60     pass
3       55.0    60     pass
0 to 3  59.4    150    pass
======  ======  =====  ======

The check's verdict at SS is PASS.

2 FF corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   261.7     263.4     262.5      263.1      283.0  21.3
0     early  227.4     228.7     228.1      228.5      244.7  17.3
1     late   272.8     274.5     273.1      273.6      298.3  25.5
1     early  237.0     238.3     237.2      237.5      258.0  21.0
2     late   272.4     273.9     272.5      273.1      297.9  25.5
2     early  235.7     236.9     235.9      236.2      256.3  20.6
3     late   275.0     276.8     276.3      276.9      300.9  25.9
3     early  237.9     239.3     239.1      239.5      258.9  21.1
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[18] fall``  261.7    ``link3_clk rise``  300.9    39.2
early  ``link0_data[18] fall``  227.4    ``link3_clk rise``  258.9    31.5
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       21.3    60     pass
1       25.5    60     pass
2       25.5    60     pass
3       25.9    60     pass
0 to 3  39.2    150    pass
======  ======  =====  ======

The check's verdict at FF is PASS.
