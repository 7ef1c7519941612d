.. Generated file, written by scripts/check_lane_spread.tcl for run release-1.1 (make reports REPORT_RUN=release-1.1)

==============================
Transmit lane skew at the pins
==============================

:Generator:  ``scripts/check_lane_spread.tcl``
:Run:        release-1.1
:Scripts:    commit def6786, with uncommitted changes
:Database:   ``build/flow/6_final.odb``, SHA-256 8d02ee12f979a0eb
:Parasitics: ``build/flow/6_final.spef``, SHA-256 3f359782a36837fd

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
0     late   394.5     403.8     396.2      403.8      443.1  48.6
0     early  338.9     347.7     340.7      347.8      382.5  43.5
1     late   401.4     410.4     401.7      409.3      452.9  51.5
1     early  344.9     353.1     345.3      352.3      390.7  45.8
2     late   398.0     407.1     398.5      406.1      449.1  51.1
2     early  341.0     349.4     341.6      348.6      386.2  45.2
3     late   400.9     410.2     404.0      411.6      453.2  52.3
3     early  343.3     351.9     346.4      353.5      389.7  46.4
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[19] fall``  394.5    ``link3_clk rise``  453.2    58.7
early  ``link0_data[19] fall``  338.9    ``link1_clk rise``  390.7    51.8
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       48.6    60     pass
1       51.5    60     pass
2       51.1    60     pass
3       52.3    60     pass
0 to 3  58.7    150    pass
======  ======  =====  ======

The check's verdict at SS is PASS.

2 FF corner
===========

The arrivals at the lane ports are given below in ps. Data covers the 32
bits rising and falling, frame both edges, and clock its rising edge.

====  =====  ========  ========  =========  =========  =====  ======
Lane  View   Data min  Data max  Frame min  Frame max  Clock  Spread
====  =====  ========  ========  =========  =========  =====  ======
0     late   239.2     240.8     239.9      240.5      256.1  16.8
0     early  207.3     208.5     208.0      208.4      220.8  13.5
1     late   253.1     254.8     253.3      253.9      274.9  21.8
1     early  219.3     220.6     219.5      219.8      237.0  17.7
2     late   252.0     253.5     252.1      252.6      273.6  21.6
2     early  217.4     218.6     217.6      217.9      234.7  17.3
3     late   254.5     256.2     255.8      256.5      276.6  22.0
3     early  219.6     220.8     220.7      221.2      237.2  17.7
====  =====  ========  ========  =========  =========  =====  ======

The earliest and the latest pin of all four lanes are given below in ps.

=====  =======================  =======  ==================  =======  ======
View   Earliest pin             Arrival  Latest pin          Arrival  Spread
=====  =======================  =======  ==================  =======  ======
late   ``link0_data[19] fall``  239.2    ``link3_clk rise``  276.6    37.3
early  ``link0_data[19] fall``  207.3    ``link3_clk rise``  237.2    29.9
=====  =======================  =======  ==================  =======  ======

The spreads are held against the specification's limits below, in ps.

======  ======  =====  ======
Lane    Spread  Limit  Result
======  ======  =====  ======
0       16.8    60     pass
1       21.8    60     pass
2       21.6    60     pass
3       22.0    60     pass
0 to 3  37.3    150    pass
======  ======  =====  ======

The check's verdict at FF is PASS.
