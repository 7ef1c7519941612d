.. Generated file, written by scripts/check_lane_spread.tcl for run release-1.3 (make reports REPORT_RUN=release-1.3)

==============================
Transmit lane skew at the pins
==============================

:Generator:  ``scripts/check_lane_spread.tcl``
:Run:        release-1.3
:Scripts:    commit e39a2e6, with uncommitted changes
:Database:   ``build/flow/6_final.odb``, SHA-256 530016cb4e865343
:Parasitics: ``build/flow/6_final.spef``, SHA-256 e419db3d43bec09f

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
0     late   414.1     423.8     414.7      422.3      467.3  53.1
0     early  355.7     364.7     356.3      363.3      403.3  47.6
1     late   429.5     438.7     430.6      438.1      484.2  54.8
1     early  369.1     377.6     370.1      377.1      417.8  48.8
2     late   419.8     430.9     422.1      429.7      472.3  52.5
2     early  361.9     372.1     363.9      371.0      409.0  47.1
3     late   432.3     441.9     432.4      440.0      490.5  58.2
3     early  371.1     380.0     371.2      378.3      422.6  51.4
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[16] fall``  414.1    ``link3_clk rise``  490.5    76.4
early  ``link0_data[16] fall``  355.7    ``link3_clk rise``  422.6    66.9
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       53.1    60     pass
1       54.8    60     pass
2       52.5    60     pass
3       58.2    60     pass
0 to 3  76.4    150    pass
======  ======  =====  ======

The check's verdict at SS is PASS.

2 FF corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   251.6     253.4     251.9      252.4      271.7  20.1
0     early  217.9     219.2     218.1      218.4      234.1  16.2
1     late   266.7     268.5     267.3      267.9      289.1  22.4
1     early  230.8     232.1     231.3      231.6      248.8  18.0
2     late   254.3     257.5     255.9      256.5      274.5  20.2
2     early  220.9     223.4     222.2      222.6      237.4  16.5
3     late   270.1     271.9     270.0      270.6      295.4  25.4
3     early  233.3     234.7     233.3      233.6      253.7  20.4
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[15] fall``  251.6    ``link3_clk rise``  295.4    43.8
early  ``link0_data[16] fall``  217.9    ``link3_clk rise``  253.7    35.8
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       20.1    60     pass
1       22.4    60     pass
2       20.2    60     pass
3       25.4    60     pass
0 to 3  43.8    150    pass
======  ======  =====  ======

The check's verdict at FF is PASS.
