===================================================================
make-2: ``make signoff`` from a clean checkout of a90ada8
===================================================================

A clean checkout of commit a90ada8 (RTL of e22fec9), with an empty build
folder, ran::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

which rebuilt every result from the sources and then ran sign-off and every
own check (``-k``) on the final database. Nothing was run by hand. The flow
ran at 8 threads; the checkout stood beside the locked limits, and
``lock`` passed. Against make-1 the flow differs in three ways: sinks more
than 60 um from their leaf buffer get a buffer of their own (seven leaves),
``scan_mode`` has a port buffer and a tree of 15 buffers (port net kept),
and input paths that miss hold take a delay cell after their port buffer at
global route (952 cells in three rounds).

.. image:: make-2.png
   :width: 640

Stage times (FLW-0090): floorplan 8 s, grid 73 s, placement 188 s, tree
120 s, repair 578 s, global route 1,561 s, detailed route 1,674 s; sign-off
about 31 minutes at 6 cores.

The flow's extracted two-corner report at 6_final::

   setup WNS (SS)   -51.5 ps   (lane outputs; the two-corner session times them wrongly)
   hold WNS (SS)     -7.8 ps
   hold WNS (FF)    -82.4 ps   (lane outputs)
   cells            68,541

Sign-off ended in SIGNOFF FAIL with 24 checks passed, lock and structure
among them::

   OPEN  routing    rules/Metal_Spacing/M4: 1, u_io_hold.u_desc_sram_0.u_ram and
                    u_io_hold.strb_read[0] at 259.932 44.184 um
   OPEN  slack      setup/func/SS: -0.036483 ns, u_tx_fifo.rd_addr[3] to u_lane1.stage_data[3]/D;
                    55 of 28165 endpoints miss, by 0.8851 ns in all
                    hold/func/SS: -0.007793 ns, capture_addr[32] to select_addr[29]/SI; 14 endpoints
                    hold/func/FF: -0.013399 ns, capture_addr[32] to select_addr[29]/SI; 273 endpoints
   OPEN  clocks     slew/func/TT: 64.629 ps (at most 60), io_out_data[107]$_DFF_P_/CLK; 9 of 12893 pins
   OPEN  electrical slew/func/SS: 354 pins over; worst input747/A 0.4194 ns (at most 0.32)
   FAIL  record     nothing fails under the pending row nikau_cle:record: remove the row
                    (19 figures written to runs/signoff.csv; the row is removed with this record)

Against route-1 and make-1 (-32.5 ps setup, -45.6 ps hold at SS, -36.8 ps at
FF, 20 clock pins at 133 ps, ``scan_mode`` at 1.9 ns): the input ports no
longer miss hold, ``scan_mode`` no longer fails, and the clock edges are
within 5 ps of the limit. The worst setup path moved to the tx FIFO's read
address into the lane stage registers. The remaining electrical misses are
long nets on extracted wires, worst the port buffer of io_in_strb[13],
which placement put 200 um from its pin beside its four loads; they were
hidden in route-1's count behind ``scan_mode``. No repair runs on extracted
wires yet: an ECO stage was tried once, outside the flow, on make-1's
routed database (input padding, setup and hold repair, legalisation of new
cells, incremental global and detailed route), and its detailed route left
1,971 nets broken (checkConnectivity), so it was not added.

Recorded figures (runs/signoff.csv): 10,684 um2 of cells, 665,930 um of
wire, 142.96 mW, setup -36.5 ps, hold -13.4 ps.

The project's own checks, run by the same ``make signoff``::

   PASS four_state: 1642 samples, every control output known
   PASS scan_shift: 28 chains shift, the longest has 481 flops
   FAIL clock_tree: at SS: clk_core skew 104.0 ps above 80, clk_core insertion 405.0 ps above 350,
                    clk_tx insertion 447.9 ps above 350
   PASS clock_tree: at FF (77.9 ps skew, 261.7 ps insertion, clk_tx 307.9 ps)
   FAIL lane_spread: at SS: lane 0 spread 64.9 ps above 60 (lanes 1 to 3: 53.7, 57.4, 56.8;
                     131.2 ps lane to lane)
   PASS lane_spread: at FF (39.3 ps worst lane, 124.3 ps lane to lane)
   FAIL idle_power: idle power is 38.84% of full load, above 15% (7.992 mW idle, 20.578 mW full)
   PASS slvt_share: 3.88% of the cells are SLVT, at most 32%
   PASS utilization: 50.17% is within 52% +/- 2 points

``make signoff`` passes the final database as the scan database, and the
checks' Makefile of a90ada8 then ran idle power with clocks not propagated,
which the check does not intend. The Makefile now names the placed database
instead, and the check was run again on this database with clocks
propagated::

   FAIL idle_power: idle power is 39.45% of full load, above 15% (8.320 mW idle, 21.089 mW full)

Lane 0's spread rose from 56.9 ps (route-1) to 64.9 ps and the lanes moved
apart (81.5 to 131.2 ps); the cause is not settled.
