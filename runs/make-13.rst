===================================================================
make-13: a full run of main (bf32a15) meant as its release run
===================================================================

A clean checkout of bf32a15, main's flow of make-12 with make-12's views
committed, ran ``make signoff`` at 8 threads (sign-off at 6 cores) with an
empty build folder and the locked limits beside it::

   make signoff SIGNOFF="signoff run signoff/nikau_cle.toml --record -j 6"

It was meant as the release run of main. Its sign-off failed on rebuilt and
electrical, so ``signoff run --release`` was not run on it, and there is no
release of this commit.

.. image:: make-13.png
   :width: 640

Stage times (FLW-0090): placement 241 s, tree 263 s, repair 408 s, global
route 1,944 s, detailed route 1,935 s, ECO 2,183 s.

Where it left make-12
=====================

Every database up to the route is byte for byte make-12's (``6_2_route.odb``
MD5 30b762b324df0e4619012b4c09c44b67 in both). The ECO then took the five
nets that are slow on extracted wires in another order::

   make-12   net2479, net2192, net2194, net2262, net2447
   make-13   net2194, net2262, net2447, net2192, net2479

The ECO's procedure ``slew_violators`` returned its nets sorted by their
object handles (``lsort -unique`` on the handle strings), which differ from
run to run. The repeaters therefore took other names, the ECO's route other
wires, and every figure after the ECO moved. This is the weakness listed in
the README since bf32a15; make-13 shows what it costs.

Sign-off (``signoff run`` in ``make signoff``)
==============================================

SIGNOFF FAIL, 27 passed; failed: electrical, rebuilt; not applicable:
frozen, antenna, levels, faults, record::

   FAIL  rebuilt      1 of 6 views equal: the LEF; the Liberty models at SS, TT and
                      FF (1,852 to 2,544 entries) and both SDC views differ from
                      make-12's committed ones
   FAIL  electrical   slew: 6 pins over at SS (worst _67528_/A1 323.1 ps), 14 at TT
                      (337.1 ps), 24 at FF (363.4 ps); 320 ps allowed
   PASS  slack        setup +0.2 ps at SS (u_tx_fifo.rd_addr[3] to u_framer.crc[2]);
                      hold +2.0 ps at FF (u_compressor.addr_at[52] to slice_addr[6])
   PASS  clocks       clock slew 52.4 ps at TT; clk_core port skew 33.4 ps at SS
                      (47.15 allowed)
   PASS  ir           VDD 1.885% (13.2 mV), VSS 1.39%
   PASS  power        140.0 mW
   PASS  routing      0 of 69,680 signal nets open, 0 violations

The slew pins are all on ``net3404``, the 60-load branch of the tx FIFO read
address behind a BUFx24 (``load_slew3404``). It was late-trim's miss too
(348.4 ps, runs/late-trim.rst), and in make-12 it was the worst slew that
passed (317.9 ps at FF). On the route's extracted wires it stands at 312 ps
at FF, under the limit, so the ECO's rule for slow extracted nets passes it
by, and the ECO's route moves it by up to 45 ps.

Own checks (``make -k checks`` in the same make)::

   PASS four_state   1642 samples, every control output known
   PASS scan_shift   28 chains, the longest 481 flops
   FAIL clock_tree   SS: clk_core insertion 351.3 ps (skew 64.4 ps, clk_tx 330.6 ps met)
   PASS clock_tree   FF: skew 60.0 ps, insertion 252.1 ps, clk_tx 240.5 ps
   PASS lane_spread  SS and FF within limits
   FAIL idle_power   26.96% (4.875 mW idle, 18.084 mW full)
   PASS slvt_share   3.83%
   PASS utilization  50.11%
   PASS timing_model every sampled arc within 2.0 ps or 1% at SS, TT, FF

Outcome: not a release. The ECO's order of the slow nets, and the slew of
``net3404``, are mended in trial free-trim (runs/free-trim.rst).
