===============================================
place-fix: placement after the long-path fixes
===============================================

The trial placement (place-trial) missed the placed-timing target by 70 ps.
The RTL was changed at the cause of each failing group, and the flow's
placement stage was made to repair every endpoint, with SLVT allowed only
after sizing and buffering have done what they can (commit e22fec9). This
run is ``make place`` from a clean checkout of that commit, 8 threads, in
7.4 minutes after synthesis.

.. image:: place-fix.png
   :width: 640

The summary report::

   setup WNS (SS)               -0.4 ps
   setup TNS (SS)               -0.4 ps
   hold WNS (SS)                 9.0 ps
   cells                       52059
   cell area                    8958 um2
   core area                   62509 um2
   cells LVT                   17390   33.4 %
   cells RVT                   34669   66.6 %

   Failing endpoints by unit (worst slack, count)
     u_framer                   -0.4 ps      1

The changes and the paths that they answer are listed below.

=========================================================  ===========================
Change                                                     Group in place-trial
=========================================================  ===========================
Log read bus: a register per macro row (8:1 south, 4:1     ``fifo_wr_word``, -117 ps
north) ahead of the row select and pad insertion
Commit controller: events counted two cycles late, the     ``resend_count``,
close registered before it moves the epochs                ``ack_count``, -113 ps
Lane stage register ahead of the pin registers             lane flops, -103 ps
Capture and store readies formed for both outcomes and     ``u_capture``, -97 ps;
chosen by the valids at the end                            ``io_in_ready``, -49 ps
Slice fit test on the upper bits with the low borrow,      ``u_compressor``
proved equal to the carry form in yosys
Full repair of every endpoint; SLVT after sizing           all groups
=========================================================  ===========================

Before and after, both at SS with ideal clocks:

================  ===========  ==========
Figure            place-trial  place-fix
================  ===========  ==========
Setup WNS         -117.0 ps    -0.4 ps
Setup TNS         -13.2 ns     -0.4 ps
Hold WNS          +9.3 ps      +9.0 ps
Cells             53,670       52,059
Cell area         9,155 um2    8,958 um2
SLVT share        0%           0%
Longest chain     not read     481 flops
================  ===========  ==========

The slice count went from 8 to 4 between the two runs (synth-slices), which
accounts for about 2,700 of the cells. Intermediate runs on the way moved the
short-repair WNS by up to 80 ps for small RTL changes, while the full repair
closed every time; the remaining worst paths are the FIFO read mux into the
framer's CRC register and the core reset's spread from the south-west.

The project's own checks on this run's databases::

   FIGURE scan_chains 28
   FIGURE scan_longest_chain 481
   FIGURE scan_broken_chains 0
   PASS scan_shift: 28 chains shift, the longest has 481 flops
   FIGURE utilization_pct 50.17
   PASS utilization: 50.17% is within 52% +/- 2 points
   FIGURE slvt_share_pct 0.00
   PASS slvt_share: 0.00% of the cells are SLVT, at most 32%

The idle-power check on the placed netlist, with the testbench's two windows
and placement parasitics, missed its limit by 0.02 points::

   FIGURE full_load_cell_power_mw 11.424
   FIGURE idle_cell_power_mw 1.716
   FIGURE idle_power_ratio_pct 15.02
   FAIL idle_power: idle power is 15.02% of full load, above 15%

A report of the same activity on an earlier stand-in placement put most of
the idle power in the log manager's ungated control registers and in the
status crossing, which hands its word over continuously; both are the next
candidates for gating.

Not checked in this run: clock trees, routing, FF corner.
