# Nikau-CLE

Nikau-CLE is the checkpoint log engine of one memory-controller pair in the
memory hub of a fault-tolerant server. It compresses each dirty 64-byte line
that the hub writes back (base plus delta, zero and repeated-value encodings),
appends it as a record to a 48 KiB log in twelve SRAM banks, and streams the
log to the backup over four source-synchronous 32-bit lanes, with a CRC-32
flit after every seven flits. Posted I/O writes are held in six SRAMs with
their epoch and released in order once the backup has acknowledged the epoch
on an 8-bit return lane. The block is one flat level, `nikau_cle`, in ASAP7 at
1.06 GHz, with four clocks (`clk_core`, `clk_tx`, `clk_ack`, `pclk`), two modes
(`func`, `shift`) and 18 SRAM macros.

![Routed nikau_cle, release run release-1.1](runs/release-1.1.png)

## Status

**Not signed off.** Release 1.1 (def6786) is the release, made with listed
misses (see Release 1.1 below).

**Main's flow since 6e37633** is that of trial free-trim-4
(runs/free-trim.rst): release-1.1's flow with far sink groups fed from near
them, and an ECO that trims clock branches ending late on the route's
wires, moves a register off an inner tree net, repeats nets that are slow on
extracted wires, takes its nets in order of their names and aims hold
repair at 14 ps. Its views are committed. free-trim-4 ran from make-12's
routed database, which the full run make-13 repeated byte for byte; the
same ECO run twice in two build folders (free-trim-3) gave equal databases.
On free-trim-4's build, `signoff run` gave **SIGNOFF PASS** (30 passed;
not applicable: frozen, antenna, levels, faults), and every own check
passes but idle power. That is a trial build: a full run of main from a
clean checkout, the release run, has not been made yet.

make-13 (runs/make-13.rst), the full run of bf32a15 meant as the release run
of the flow before, failed sign-off on rebuilt and electrical: its ECO took
the slow nets in another order than make-12's (sorted by object handle),
and a 60-load net came out at 363.4 ps of slew at FF. Both are mended on
main.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
Commit 5e69254 changed the RTL after the freeze, with the idle-power report
as its reason: the hold registers of the bus crossings and the log
manager's rotation selects are clock-gated.

What is closed, in release-1.1 and on free-trim-4's build:

- Sign-off checks passed: lock, rebuilt (the six committed views), size,
  structure, bench, placement, equiv, design, coverage (100% lines and
  branches), crossings, grid, lvs, gatesim, power, rtl, parasitics,
  electrical, slack, corners, macros, drc, mutants, constrained, clocks,
  exceptions, sdc, ir, routing and goals. ASAP7 has no antenna rules and no
  LVS deck, so antenna is not applicable and lvs traced metal and vias only.
- Own checks passed: four-state, scan shift (28 chains), lane spread, SLVT
  share, starting utilization, timing models; on free-trim-4's build also
  the clock tree (clk_core 344.9 ps insertion and 61.2 ps skew at SS, 58.6
  ps skew at FF, clk_tx 334.9 ps).

What is open:

- Idle power (own check): 26.85% of full load against 15% in free-trim-4
  (4.866 mW idle, 18.121 mW full); 27.08% in release-1.1. The clock buffers
  that no gate stops draw 3.389 mW of it (SRAM branches 0.926, free branch
  1.262, clk_tx 0.826 mW) against 1.33 mW budgeted (plan section 7.1,
  `make idle-clock-loads` on release-1.1's build). It has been missed by
  three attempts or more with their causes stated (signoff/pending).
- Faults under `--release`: the idle-power fault cannot show its check
  turning from pass to fail while the check fails on the clean build;
  `make faults` shows it failing on a spoiled copy.
- The release run of main's flow.

Known weaknesses: one mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on, which changes
only clock activity. A mutant that removes the reset term from a crossing's
hold-gate enable is set aside in the same way. The bench does not exercise
shift mode or the 430 ps lane window (simulation has no delays). Epoch
numbers past 255 are exercised by the `epoch_wrap` test, which follows
`close_guard` in one bench run (`+test=close_guard +then=epoch_wrap`),
because sign-off allows the bench twelve runs; it passes. Branch balancing
uses SS arrivals only. The ECO times its own clock repair on placement
estimates and on extracted wires of nets that gained a pin; the route put
those registers 7 ps earlier to 59 ps later (free-trim-2), and the trimming
reads them a fixed 25 ps late instead of mending the estimate. The ECO's
hold swaps cannot slow a path whose cells are all RVT already, and hold
repair leaves the lane paths alone. The ECO routes every net again after
its repair, so its repair works on wires that the route then changes.
Margins stay thin: setup +1.3 ps and hold +2.2 ps in free-trim-4. Why the ECO's design repair left a scan
flop's net on an estimate in one order of commands and buffered it in
another was not read.

## Targets

Release-1.1 figures come from that run (commit def6786), its sign-off and
its own checks. free-trim-4 figures come from that trial of main's present
flow (commit d8aac78, views committed as 0e9a704), its sign-off and its own
checks. The runs are described in runs/.

| Target | Limit | release-1.1 | free-trim-4 (main) |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 (bench `test=workload`) | 1.0 |
| Last ack beat to first released write | 15.373 ns max | 7.22 ns (largest over the bench runs) | 7.22 ns |
| Setup WNS, both modes, SS (signoff) | 0 ps min | +0.6 ps | +1.3 ps |
| Hold WNS, both modes, FF (signoff) | 0 ps min | +1.7 ps | +2.2 ps |
| Starting utilization | 52% | 50.11% | 50.11% (the same floorplan database, byte for byte) |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 66,353 placed | 52,110 synthesized, 67,982 placed |
| SLVT share of cells | 32% max | 3.80% | 3.84% |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | 28 chains, 481 max |
| Line and branch coverage | 90% min | 100%, 100% | 100%, 100% |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 89.8 ps, 377.5 ps (missed) | 61.2 ps, 344.9 ps |
| clk_core skew at FF | 80 ps max | 80.6 ps (missed) | 58.6 ps |
| clk_tx insertion at SS | 350 ps max | 330.0 ps | 334.9 ps |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 52.3 ps, 58.7 ps (doc/generated/lane_skew.rst) | 55.0 ps, 59.4 ps |
| Idle against full-load cell power | 15% max | 27.08% (missed; doc/generated/idle_power.rst) | 26.85% (missed; 4.866 mW idle, 18.121 mW full) |
| Clock slew at TT (signoff) | 60 ps max | 56.8 ps | 50.1 ps |
| Data slew at SS and FF (signoff) | 320 ps max | 317.7 ps at SS | 300.1 ps at SS, 266.8 ps at FF |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) | 1.89% (13.2 mV) |
| Routing DRC | none | none | none |

The lane-skew and idle-power reports for the hub and PHY owners in
doc/generated/ were written by `make reports REPORT_RUN=release-1.1` from
release-1.1's final database and name that run. They were not written again
from a later database. Flat timing across a hierarchy does not apply: the
block is one flat level.

## Release 1.1

Release 1.1 is commit **def6786**, with listed misses; it is not signed
off. Its release run, release-1.1 (runs/release-1.1.rst), built every result
from a clean checkout with an empty build folder and the locked limits
beside it, by `make signoff` (SIGNOFF PASS, own checks clock tree and idle
power failing), and ran `signoff run signoff/nikau_cle.toml --release` on
that build: SIGNOFF FAIL with 30 passed, failed only on faults, where the
clock-tree and idle-power faults cannot catch while their checks fail on
the clean build; the other eight faults caught. Main's flow has changed
since (Status, above) and has not yet been released; make-13, the run
meant to release bf32a15, failed sign-off. Release 1.0 (894c9cc,
runs/release-1.0.rst) is superseded.

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing; `.ci/run` calls it |
| `make bench` | The testbench on the RTL through `signoff run --only design,bench` |
| `make model` | Reference model self test and the Murphi protocol models |
| `make place` | Synthesis, floorplan, power grid, placement and scan |
| `make checks` | The project's own checks (`make faults` shows each one failing on a spoiled input) |
| `make route final` | Clock trees, routing, fill, extraction and GDS |
| `make signoff` | Every result from the sources, then `signoff run` and the own checks on the final database |
| `make views` | Hand-off views from the final database, one corner a session |
| `make reports REPORT_RUN=name` | Lane-skew and idle-power reports into doc/generated/ |
| `make clock-stages` | The latest and earliest clk_core clock paths, stage by stage, on the final database |
| `make idle-clock-loads` | The idle power of the clock buffers and registers that no gate stops, by what lies below each buffer, on the final database (after `make check-idle_power`) |

The test command is `make ci`. Builds go to build/, which may be a link to a
folder elsewhere.

## Documents

- doc/plan.rst: the design plan, with its budgets, floorplan and clocking.
- doc/interface.rst: the ports and registers, enough to verify the block from.
- doc/integration.rst: the integration notes for the hub and PHY owners.
- doc/design_review.rst: the review findings and what covers each.
- doc/models.rst: the protocol models, their findings and test cases.
- runs/: the run table and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its
sign-off; only SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
needs Debian's `rumur`.
