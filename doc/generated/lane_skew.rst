.. Generated file, written by scripts/check_lane_spread.tcl for run release-1.4 (make reports REPORT_RUN=release-1.4)

==============================
Transmit lane skew at the pins
==============================

:Generator:  ``scripts/check_lane_spread.tcl``
:Run:        release-1.4
:Scripts:    commit 95607df
:Database:   ``build/flow/6_final.odb``, SHA-256 c42448f83044d57b
:Parasitics: ``build/flow/6_final.spef``, SHA-256 98afb25f342f11a8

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
0     late   415.9     425.6     416.5      424.1      469.4  53.4
0     early  357.3     366.3     357.9      365.0      405.2  47.9
1     late   430.4     439.6     431.5      439.0      485.3  55.0
1     early  369.8     378.4     370.9      377.9      418.8  49.0
2     late   413.6     424.8     415.9      423.5      465.6  52.0
2     early  356.3     366.6     358.3      365.4      403.0  46.7
3     late   433.6     443.1     433.6      441.3      491.9  58.3
3     early  372.2     381.1     372.3      379.3      423.9  51.6
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link2_data[14] fall``  413.6    ``link3_clk rise``  491.9    78.3
early  ``link2_data[1] fall``   356.3    ``link3_clk rise``  423.9    67.5
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       53.4    60     pass
1       55.0    60     pass
2       52.0    60     pass
3       58.3    60     pass
0 to 3  78.3    150    pass
======  ======  =====  ======

The check's verdict at SS is PASS.

2 FF corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   253.3     255.0     253.5      254.1      273.8  20.5
0     early  219.4     220.7     219.6      219.9      235.9  16.5
1     late   267.6     269.4     268.2      268.8      290.2  22.6
1     early  231.6     232.9     232.1      232.4      249.8  18.2
2     late   249.5     252.6     251.1      251.7      268.8  19.4
2     early  216.6     219.1     217.9      218.3      232.2  15.7
3     late   271.2     273.0     271.1      271.7      296.7  25.6
3     early  234.3     235.7     234.3      234.6      254.9  20.6
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link2_data[14] fall``  249.5    ``link3_clk rise``  296.7    47.3
early  ``link2_data[14] fall``  216.6    ``link3_clk rise``  254.9    38.3
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       20.5    60     pass
1       22.6    60     pass
2       19.4    60     pass
3       25.6    60     pass
0 to 3  47.3    150    pass
======  ======  =====  ======

The check's verdict at FF is PASS.
