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

**Not signed off.** Release 1.1 (def6786) is made with listed misses (see
Release 1.1 below).

The full run of release-1.1 (runs/release-1.1.rst) built every result from
a clean checkout of def6786 with an empty build folder, and `signoff run`
on it gave **SIGNOFF PASS** (29 passed; not applicable: frozen, antenna,
levels, faults, record). Its ECO database is byte for byte the one of trial
eco-16, and its figures are eco-16's. Two of the project's own checks fail
on it, clock tree and idle power, so the block is not signed off; under
`--release` the faults of those two checks cannot catch either (below).

**Main's flow since 6407b59** is that of make-12 (runs/make-12.rst). It
is release-1.1's flow with two changes. Far sink groups are fed from near
them (far-leaves), and the ECO trims clock branches that end late on the
route's wires, repeats nets that are slow on extracted wires and pads input
paths to 30 ps (late-trim). Its views are committed. make-12 ran
`make signoff` from a clean checkout of 193b563, with its ECO onward on
9673a6d (ECO settings only; the record says why). Its sign-off passed every
check but rebuilt, which then passed 6 of 6 on the committed views
(`signoff run --only rebuilt`). A full sign-off of 6407b59 in one run has
not been made yet. Against release-1.1, the clock-tree check now misses
only clk_core insertion, by 2.4 ps (below).

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
Commit 5e69254 changed the RTL after the freeze, with the idle-power report
as its reason: the hold registers of the bus crossings and the log
manager's rotation selects are clock-gated.

What is closed, in release-1.1:

- Sign-off checks passed: lock, rebuilt (the six committed views), size,
  structure, bench, placement, equiv, design, coverage (100% lines and
  branches), crossings, grid, lvs, gatesim, power (139.9 mW), rtl,
  parasitics, electrical, slack, corners, macros, drc, mutants,
  constrained, clocks, exceptions, sdc, ir (1.89%), routing and goals.
  ASAP7 has no antenna rules and no LVS deck, so antenna is not applicable
  and lvs traced metal and vias only.
- Own checks passed: four-state, scan shift (28 chains), lane spread (48.6
  to 52.3 ps per lane, 58.7 ps lane to lane at SS), SLVT share, starting
  utilization, timing models.

What is open:

- Clock tree (own check): in make-12, clk_core insertion is 352.4 ps at
  SS (350 allowed). The clk_core skew (65.8 ps at SS, 61.9 ps at FF) and
  clk_tx insertion (330.5 ps) are met. In release-1.1 the misses were
  skew 89.8 ps and insertion 377.5 ps at SS, and skew 80.6 ps at FF.
  The latest registers are the free branch's far leaves. They have no
  delay cell left to trim: the builder's free subtree starts 45 um from
  the free tap and reaches leaves 66 um away (runs/make-12.rst).
- The touch-up stage after the ECO is on branch touch (c4ed634), not
  merged (runs/touch.rst). It edits the ECO's routed database and
  reroutes only the nets it touches. On late-trim's database, that route
  kept every other wire and mended the slew net and clk_tx. On make-12's
  database the router stopped on a pin without access point, on a net
  the stage had not touched.
- Idle power (own check): 26.96% of full load against 15% in make-12
  (4.875 mW idle, 18.079 mW full); 27.08% in release-1.1 (4.888 mW idle,
  18.052 mW full). The clock buffers that no gate stops draw 3.389 mW of
  it (SRAM branches 0.926, free branch 1.262, clk_tx 0.826 mW) against
  1.33 mW budgeted (plan section 7.1, `make idle-clock-loads`).
- Faults under `--release`: the clock-tree and idle-power faults cannot
  show their check turning from pass to fail while the check fails on the
  clean build; `make faults` shows each failing on a spoiled copy.

Clock tree and idle power have each been missed by three attempts or more
with their causes stated (signoff/pending); they stay open with their best
figures.

Known weaknesses: one mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on, which changes
only clock activity. A mutant that removes the reset term from a crossing's
hold-gate enable is set aside in the same way. The bench does not exercise
shift mode or the 430 ps lane window (simulation has no delays). Epoch
numbers past 255 are exercised by the `epoch_wrap` test, which follows
`close_guard` in one bench run (`+test=close_guard +then=epoch_wrap`),
because sign-off allows the bench twelve runs; it passes. Branch balancing
uses SS arrivals only. The ECO's clock repair places its repeaters on
Steiner estimates. The ECO's hold swaps cannot slow a path whose cells are
all RVT already, and hold repair leaves the lane paths alone. The ECO
routes every net again after its repair, so its repair works on wires that
the route then changes. make-12's margins (1.9 ps setup, 0.1 ps hold,
2.1 ps slew) are thin against that. The split of the ECO's procedures
into flow/eco_procs.tcl on branch touch was not checked by running the ECO
again. The ECO takes the nets that are slow on extracted wires in the order of
their object handles, not their names. A second ECO run on make-12's
routed database therefore laid two nets' repeaters in another order, under
other names. The ECO is so not shown to repeat exactly from run to run. Why the ECO's design repair left a scan flop's
net on an estimate in one order of commands and buffered it in another was
not read.

## Targets

Release-1.1 figures come from that run (commit def6786), its sign-off and
its own checks. make-12 figures come from the run of main's present flow
(runs/make-12.rst: views committed as 6407b59), its sign-off and its own
checks. The runs are described in runs/.

| Target | Limit | release-1.1 | make-12 (main) |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 (bench `test=workload`) | 1.0 |
| Last ack beat to first released write | 15.373 ns max | 7.22 ns (largest over the bench runs) | 7.22 ns |
| Setup WNS, both modes, SS (signoff) | 0 ps min | +0.6 ps | +1.9 ps |
| Hold WNS, both modes, FF (signoff) | 0 ps min | +1.7 ps | +0.1 ps |
| Starting utilization | 52% | 50.11% | 50.11% (the same floorplan database, byte for byte) |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 66,353 placed | 52,110 synthesized, 66,659 placed |
| SLVT share of cells | 32% max | 3.80% | 3.83% |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | 28 chains, 481 max |
| Line and branch coverage | 90% min | 100%, 100% | 100%, 100% |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 89.8 ps, 377.5 ps (missed) | 65.8 ps, 352.4 ps (insertion missed) |
| clk_core skew at FF | 80 ps max | 80.6 ps (missed) | 61.9 ps |
| clk_tx insertion at SS | 350 ps max | 330.0 ps | 330.5 ps |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 52.3 ps, 58.7 ps (doc/generated/lane_skew.rst) | 55.0 ps, 58.7 ps |
| Idle against full-load cell power | 15% max | 27.08% (missed; doc/generated/idle_power.rst) | 26.96% (missed; 4.875 mW idle, 18.079 mW full) |
| Clock slew at TT (signoff) | 60 ps max | 56.8 ps | 51.3 ps |
| Data slew at SS and FF (signoff) | 320 ps max | 317.7 ps at SS | 315.6 ps at SS, 317.9 ps at FF |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) | 1.89% (13.2 mV) |
| Routing DRC | none | none | none |

The lane-skew and idle-power reports for the hub and PHY owners in
doc/generated/ were written by `make reports REPORT_RUN=release-1.1` from
release-1.1's final database and name that run. They were not written again from
make-12's database. Flat timing across a
hierarchy does not apply: the block is one flat level.

## Release 1.1

Release 1.1 is commit **def6786**, with listed misses; it is not signed
off. Its release run, release-1.1 (runs/release-1.1.rst), built every result
from a clean checkout with an empty build folder and the locked limits
beside it, by `make signoff` (SIGNOFF PASS, own checks clock tree and idle
power failing), and ran `signoff run signoff/nikau_cle.toml --release` on
that build: SIGNOFF FAIL with 30 passed, failed only on faults, where the
clock-tree and idle-power faults cannot catch while their checks fail on
the clean build; the other eight faults caught. Up to bcc6d4b, the commits after
def6786 change the run records, pending, the generated reports and the
documents, and add two analyses that no flow stage or check uses (`make clock-stages`,
`make idle-clock-loads`). Two of them change code without changing results:
the route stage and the ECO share one detailed-route procedure (run
route-share gave release-1.1's route and ECO databases byte for byte), and
the clock-tree check takes its sinks from a procedure it shares with the
clock-stage analysis (both printed the same output as before on
release-1.1's build). From 193b563 on, main's flow is make-12's (Status,
above), with its own views committed (6407b59); it has not yet been
released. Release 1.0 (894c9cc, runs/release-1.0.rst) is superseded.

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
