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

![Routed nikau_cle, release run release-1.0](runs/release-1.0.png)

## Status

**Not signed off. Release 1.0 is made with listed misses** (see Release 1.0
below). The release run, release-1.0, was `make signoff` from a clean
checkout of 894c9cc with an empty build folder and the locked limits beside
it, then `signoff run signoff/nikau_cle.toml --release` on that build
(runs/release-1.0.rst). It ended in SIGNOFF FAIL with 27 checks
passed; failed: slack, electrical, clocks (a pending row that no longer had
anything under it) and faults. Figures are in runs/signoff.csv.

Its stages up to detailed route reproduced make-5's databases byte for
byte; its ECO stage is the one of trial eco-6 (runs/eco-6.rst), whose views
894c9cc commits and whose sign-off the release run repeated.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
Commit 5e69254 changed the RTL after the freeze, with the idle-power report
as its reason: the hold registers of the bus crossings and the log
manager's rotation selects are clock-gated.

What is closed, in release-1.0:

- Sign-off checks passed: lock, rebuilt (the committed views equal the
  rebuilt ones), size, structure, bench, equiv, design, coverage (100% lines
  and branches), crossings, placement, grid, lvs, power (139.9 mW), rtl,
  gatesim, macros, parasitics, corners, drc, mutants, exceptions,
  constrained, sdc, ir (1.88%), routing, goals and record. ASAP7 has no
  antenna rules and no LVS deck, so antenna is not applicable and lvs traced
  metal and vias only.
- Clocks: clock slew at TT 49.1 ps (60 allowed), clk_core port skew 30.5 ps
  (47.15 allowed); the check failed only on its stale pending row.
- clk_tx insertion 325.8 ps at SS (350 allowed; make-5: 452.4 ps).
- Own checks passed: four-state, scan shift (28 chains), lane spread (49.4
  to 55.7 ps per lane, 77.1 ps lane to lane at SS), SLVT share (3.89%),
  starting utilization (50.11%).

What is open:

- Slack: setup -26.0 ps at SS on 4 clock-gate enables fed from
  `cap_valid`; hold -7.2 ps at FF on 23 lane 1 output registers, behind a
  clock repeater of the ECO's clock repair.
- Electrical: 2 pins at 327.8 ps slew at SS (320 allowed).
- Faults: four release faults cannot catch: the SLVT fault's message also
  stood in the passing output (corrected after the release), and the clock
  tree, idle-power and timing-model checks fail on the unspoiled build.
- Clock tree (own check): clk_core skew 106.7 ps and insertion 395.3 ps at
  SS, 85.7 ps skew at FF. The distribution from the south pin to the gates
  costs 160 to 190 ps at SS on the kit's resistive clock wires.
- Idle power: 27.32% of full load against 15%.
- Timing models: 12 of 64 arcs a corner differ by more than 2 ps.

After the release, trial eco-7 (runs/eco-7.rst; its ECO settings are on
main since 785b27a) met electrical and clocks and brought slack to -15.0 ps
setup and -0.9 ps hold, with clk_core at 88.1 ps skew and 375.5 ps
insertion at SS and the FF tree met. It has not been through a full run.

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
Steiner estimates, which put the latest clk_core register at 349.1 ps where
the routed tree gave 395.3 ps (eco-6). The ECO's hold swaps cannot slow a path whose cells
are all RVT already, and hold repair leaves the lane paths alone. The
timing models leave out the wire from the last driver to each output pin,
so 12 of their 64 arcs differ from the block's timing by more than 2 ps
(plan, section 9.1).

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, release-1.0, 894c9cc |
| Last ack beat to first released write | 15.373 ns max | 7.15 ns | bench, largest over runs, release-1.0, 894c9cc |
| Setup WNS, both modes, SS (signoff) | 0 ps min | -26.0 ps (missed) | release-1.0, 894c9cc |
| Hold WNS, both modes, FF (signoff) | 0 ps min | -7.2 ps (missed) | release-1.0, 894c9cc |
| Starting utilization | 52% | 50.11% | release-1.0, 894c9cc |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 65,519 final | release-1.0, 894c9cc |
| SLVT share of cells | 32% max | 3.89% | release-1.0, 894c9cc |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | release-1.0, 894c9cc |
| Line and branch coverage | 90% min | 100%, 100% | release-1.0, 894c9cc |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 106.7 ps, 395.3 ps (missed) | release-1.0, 894c9cc |
| clk_core skew at FF | 80 ps max | 85.7 ps (missed) | release-1.0, 894c9cc |
| clk_tx insertion at SS | 350 ps max | 325.8 ps | release-1.0, 894c9cc |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 55.7 ps, 77.1 ps | release-1.0, 894c9cc |
| Idle against full-load cell power | 15% max | 27.32% (missed) | release-1.0, 894c9cc |
| Clock slew at TT (signoff) | 60 ps max | 49.1 ps | release-1.0, 894c9cc |
| Data slew at SS (signoff) | 320 ps max | 327.8 ps on 2 pins (missed) | release-1.0, 894c9cc |
| Static IR drop per rail | 2% max | 1.88% (13.2 mV) | release-1.0, 894c9cc |
| Routing DRC | none | none | release-1.0, 894c9cc |

The lane-skew and idle-power reports for the hub and PHY owners are in
doc/generated/, written by `make reports` from the release run's final
database. Flat timing across a hierarchy does not apply: the block is one
flat level.

## Release 1.0

Release 1.0 is commit **894c9cc**, with listed misses; it is not signed
off. Its release run, release-1.0 (runs/release-1.0.rst), built every result
from a clean checkout with an empty build folder and the locked limits
beside it, by `make signoff`, and ran `signoff run signoff/nikau_cle.toml
--release` on that build: SIGNOFF FAIL with 27 checks passed, and slack,
electrical, clocks and faults failed as listed above. The `--record` that
was first given with `--release` is refused by sign-off, so the figures
were recorded by a second `make signoff` on the same build; the release run
record says how. The commits after 894c9cc change the ECO stage, the views
script, the fault message, pending and the documents; they are not
released.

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
