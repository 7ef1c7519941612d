.. Generated file, written by scripts/check_lane_spread.tcl for run make-5 (make reports REPORT_RUN=make-5)

==============================
Transmit lane skew at the pins
==============================

:Generator:  ``scripts/check_lane_spread.tcl``
:Run:        make-5
:Scripts:    commit a0e722e
:Database:   ``build/flow/6_final.odb``, SHA-256 9b6aa14f9137d49d
:Parasitics: ``build/flow/6_final.spef``, SHA-256 ebf5af16fcf533e5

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
0     late   403.3     412.6     405.0      412.6      453.4  50.1
0     early  347.3     356.1     349.0      356.1      392.2  44.9
1     late   408.8     417.8     409.2      416.8      461.3  52.5
1     early  352.0     360.2     352.4      359.4      398.8  46.8
2     late   407.6     416.9     408.2      415.7      459.8  52.2
2     early  349.8     358.4     350.4      357.4      395.9  46.1
3     late   410.6     419.9     413.0      420.7      464.0  53.4
3     early  352.2     360.8     354.6      361.7      399.6  47.4
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[19] fall``  403.3    ``link3_clk rise``  464.0    60.6
early  ``link0_data[19] fall``  347.3    ``link3_clk rise``  399.6    52.2
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       50.1    60     pass
1       52.5    60     pass
2       52.2    60     pass
3       53.4    60     pass
0 to 3  60.6    150    pass
======  ======  =====  ======

The check's verdict at SS is PASS.

2 FF corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   246.4     248.0     247.1      247.7      264.8  18.4
0     early  214.1     215.3     214.7      215.1      229.0  14.9
1     late   258.9     260.6     259.1      259.7      281.9  23.0
1     early  224.8     226.0     225.0      225.3      243.6  18.9
2     late   259.5     261.1     259.6      260.2      282.5  23.0
2     early  224.3     225.5     224.5      224.8      242.8  18.5
3     late   262.1     263.8     263.1      263.8      285.5  23.4
3     early  226.5     227.8     227.4      227.9      245.4  18.9
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[19] fall``  246.4    ``link3_clk rise``  285.5    39.1
early  ``link0_data[19] fall``  214.1    ``link3_clk rise``  245.4    31.4
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       18.4    60     pass
1       23.0    60     pass
2       23.0    60     pass
3       23.4    60     pass
0 to 3  39.1    150    pass
======  ======  =====  ======

The check's verdict at FF is PASS.
