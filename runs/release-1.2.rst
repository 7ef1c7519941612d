=======================================
release-1.2: the release run of 3e25f93
=======================================

A clean checkout of 3e25f93, with an empty build folder and the locked
limits beside it, on a machine that had been replaced, so that nothing was
reused, ran at 8 threads (sign-off at 6 cores)::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"
   signoff run signoff/nikau_cle.toml --release -j 6 --out build/signoff/release

The second command ran on the build of the first, with nothing changed
between them but runs/signoff.csv, which the first one's --record wrote
(--release and --record are not given together; see release-1.0.rst).
``make reports REPORT_RUN=release-1.2``, ``make lane-pin-order``, ``make
idle-clock-loads`` and ``make clock-stages`` were run on the same build
from a second checkout of 3e25f93, while the release sign-off ran.
The two reports' headers name commit 3e25f93 with no uncommitted change;
the lane pin order table's line names the checkout as 3e25f93-dirty,
because ``make reports`` had rewritten the two reports in that checkout
before ``make lane-pin-order`` ran.

.. image:: release-1.2.png
   :width: 640

Stage times (FLW-0090): placement 251 s, tree 256 s, repair 541 s, global
route 2,272 s, detailed route 1,778 s, ECO 2,438 s.

The ECO stage's database ``6_3_eco.odb`` is byte for byte equal to trial
free-trim-4's (MD5 944b75c6ab855ff3134dc4093a781107), and so to that of
trial eco-tidy, which ran 3e25f93's ECO on free-trim-4's routed database.
The layout picture is byte for byte free-trim-4's, and every sign-off and
own-check figure below equals free-trim-4's (runs/free-trim.rst). The full
flow of main, from the sources, so repeats free-trim-4. Two earlier full
runs meant as this release run, make-14 (ec83534) and make-15 (3e25f93),
were cut off when their machine was replaced (run table).

Sign-off (make signoff)
=======================

SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, levels, faults
(planted only at a release) and record (19 figures written, not
compared)::

   PASS  lock, rebuilt (6 of 6 views equal to the rebuilt ones), size, structure,
         design, equiv, bench, placement, coverage, lvs, grid, crossings, gatesim,
         macros, parasitics, electrical, slack, corners, power, rtl, mutants, drc,
         clocks, constrained, exceptions, sdc, ir, routing, goals
   slack       setup/func/SS +1.27 ps, u_tx_fifo.rd_addr[1] to u_framer.crc[12]
               hold/func/FF +2.239 ps, u_log_manager.u_bank[0].hold_data[27] to
               SRAM bank 0's wd_in[27] (the same in shift)
   electrical  slew/func/SS: 0 pins over; worst _58012_/B 300.1 ps (at most 320);
               slew/func/FF: worst _52831_/A2 266.8 ps
   clocks      slew/func/TT 50.097 ps (at most 60); clk_core port skew 27.2 ps at SS
               (at most 47.15)
   ir          VDD 1.8853 % (13.2 mV), VSS 1.4033 % (9.82 mV), the VDD drop at
               u_io_hold.u_data_sram_0.u_ram
   routing     0 of 71003 signal nets open, 0 violations, 0 shorts

Figures: power 139.99 mW with the SRAMs (121.78 mW of it the SRAMs' stated
power), 52,110 synthesized and 67,982 placed cells, 10,646 um2 of cell
area, 701,702 um of wire, 57,147 timed endpoints. The bench's last ack beat
to first released write ranged from 6.847 to 7.220 ns over its runs (15.373
ns allowed); the link drained 1.0 flit per transmit cycle.

Own checks (make -k checks in the same make)::

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains shift, the longest has 481 flops
   PASS clock_tree   SS: clk_core 283.6 to 344.9 ps, skew 61.2 ps, insertion 344.9 ps;
                     clk_tx 334.9 ps
   PASS clock_tree   FF: clk_core 187.0 to 245.6 ps, skew 58.6 ps; clk_tx 239.9 ps
   PASS lane_spread  SS: 52.0 to 55.0 ps per lane, 59.4 ps lane to lane;
                     FF: 21.3 to 25.9 ps per lane, 39.2 ps lane to lane
   FAIL idle_power   26.85% of full load (15% allowed): 4.866 mW idle, 18.121 mW full
   PASS slvt_share   3.84%
   PASS utilization  50.11%
   PASS timing_model every sampled arc within 2.0 ps or 1% at SS, TT and FF

Idle power and the clock tree read on this database
===================================================

``make idle-clock-loads`` (scripts/idle_clock_loads.tcl, an analysis, not
a check) under the idle activity of the idle-power check::

   Ungated clock buffers at idle, by what lies below them
     clock     below                          buffers        mW
     clk_core  gates                               46     0.285
     clk_core  registers                          108     1.156
     clk_core  srams                              129     0.914
     clk_core  registers and srams                  1     0.022
     clk_core  gates and registers and srams        3     0.072
     clk_tx    gates                               15     0.132
     clk_tx    registers                          140     0.591
     clk_tx    gates and registers                  7     0.103
     clk_ack   registers                            7     0.041
     pclk      registers                           43     0.038
     pclk      gates and registers                  5     0.007
     total                                        504     3.363
   Ungated registers at idle, by clock
     clock     registers        mW
     clk_core        599     0.798
     clk_tx          296     0.298
     clk_ack          56     0.029
     pclk            351     0.046
     total          1302     1.170

The 504 buffers are the trunk and chain classes of the idle-power report
(227 and 277 cells, 2.020 and 1.343 mW). Plan section 7.1 compares them
with the idle budget and bounds what gating the SRAM branches, the
``clk_tx`` register branches and the lane registers would give: 17.1% of
full load, by subtraction, so that 15% needs the ``clk_core`` free
registers gated as well.

``make clock-stages`` at SS: the latest ``clk_core`` register,
``select_operand[263]``, at 344.9 ps (wire 93.1, cells 251.8 ps in 10
stages: root, feed, region buffer at 118.7 ps, the compressor select's
gate, its drive buffer, two clock-repair buffers, then three branch
levels); the earliest, ``u_io_hold.in_data[79]``, at 283.6 ps (wire 61.5,
cells 222.1 ps).

Release sign-off (--release)
============================

SIGNOFF FAIL, 30 passed; failed: faults only; not applicable: frozen,
antenna, levels::

   PASS  every check of the sign-off above, and record (21 of 21 figures equal to
         runs/signoff.csv as this run's --record wrote it)
   ERROR faults      8 of 10 items passed, 1539 s
         error clock_tree_slow_root: the command prints 'clk_tx insertion' without
               the fault too
         error idle_power_clock_load: the command fails without the fault:
               make: *** [scripts/checks.mk:72: check-idle_power] Error 1
         note: the project is over 3 GB, so its copies lack 466 built files of
               over 1 MB; a fault's needs = [paths] adds some

The other eight own-check faults were each seen to turn their check from
pass to fail. Of the two that failed:

- ``idle_power_clock_load`` cannot catch while the idle-power check fails
  on the clean build (pending rows idle_power and faults:own_checks_failing).
- ``clock_tree_slow_root`` failed on a flaw of the project's fault entry:
  the text it expected, "clk_tx insertion", is also printed by the passing
  clock-tree check ("... and clk_tx insertion within limits"). In
  release-1.1 and before, the check failed on the clean build, so the flaw
  did not show. Commit 7a729ea, after the release, makes the two fault
  entries expect text that only a failing check prints ("ps above 350" and
  "of full load, above"; the idle-power entry had the same flaw). ``make
  fault-clock_tree`` on this build printed ``FAIL clock_tree: at FF: clk_core
  skew 100.9 ps above 80, clk_tx insertion 798.8 ps above 350``, and the
  clean check's lines hold neither new text; a release run with the mended
  entries has not been made.

Release 1.2 is therefore made with these listed misses and is not signed
off.
