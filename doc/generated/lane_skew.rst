.. Generated file, written by scripts/check_lane_spread.tcl for run release-1.0 (make reports REPORT_RUN=release-1.0)

==============================
Transmit lane skew at the pins
==============================

:Generator:  ``scripts/check_lane_spread.tcl``
:Run:        release-1.0
:Scripts:    commit 894c9cc, with uncommitted changes
:Database:   ``build/flow/6_final.odb``, SHA-256 44bf0abd1b74781a
:Parasitics: ``build/flow/6_final.spef``, SHA-256 00c836fc86669b89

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
0     late   400.2     409.5     401.6      409.3      449.6  49.4
0     early  344.2     353.0     345.8      352.9      388.5  44.3
1     late   415.9     424.8     416.3      423.9      465.4  49.5
1     early  358.7     366.9     359.2      366.2      403.0  44.3
2     late   418.1     427.4     418.7      426.2      472.6  54.4
2     early  357.8     366.4     358.4      365.4      405.5  47.7
3     late   421.6     430.9     423.7      431.4      477.3  55.7
3     early  360.6     369.2     362.7      369.9      409.5  48.9
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[19] fall``  400.2    ``link3_clk rise``  477.3    77.1
early  ``link0_data[19] fall``  344.2    ``link3_clk rise``  409.5    65.3
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       49.4    60     pass
1       49.5    60     pass
2       54.4    60     pass
3       55.7    60     pass
0 to 3  77.1    150    pass
======  ======  =====  ======

The check's verdict at SS is PASS.

2 FF corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   243.5     245.0     244.1      244.8      261.1  17.6
0     early  211.2     212.4     211.8      212.2      225.4  14.2
1     late   254.9     256.6     255.2      255.7      272.1  17.2
1     early  221.7     223.0     222.0      222.3      235.6  13.8
2     late   271.0     272.6     271.2      271.7      296.6  25.6
2     early  233.3     234.6     233.5      233.8      253.7  20.3
3     late   274.0     275.7     274.9      275.5      300.1  26.1
3     early  235.9     237.2     236.7      237.1      256.7  20.8
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[15] fall``  243.5    ``link3_clk rise``  300.1    56.6
early  ``link0_data[15] fall``  211.2    ``link3_clk rise``  256.7    45.4
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       17.6    60     pass
1       17.2    60     pass
2       25.6    60     pass
3       26.1    60     pass
0 to 3  56.6    150    pass
======  ======  =====  ======

The check's verdict at FF is PASS.
