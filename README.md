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

![Routed nikau_cle, release run release-1.2](runs/release-1.2.png)

## Status

**Not signed off.** Release 1.2 (3e25f93) is the release, made with listed
misses: idle power, and two own-check faults not caught under `--release`
(see Release 1.2 below).

In release-1.2, a clean checkout of 3e25f93 with an empty build folder and
the locked limits beside it, `make signoff` ended in **SIGNOFF PASS** (29
passed; not applicable: frozen, antenna, levels, faults, record), and every
own check passed but idle power. Under `signoff run --release` on the same
build, sign-off failed on faults only (8 of 10 caught): the idle-power
fault cannot catch while its check fails on the clean build, and the
clock-tree fault expected text that the passing check prints too, a flaw of
its entry mended after the release (7a729ea).

What is closed, in release-1.2:

- Sign-off checks passed: lock, rebuilt (the six committed views), size,
  structure, bench, placement, equiv, design, coverage (100% lines and
  branches), crossings, grid, lvs, gatesim, power, rtl, parasitics,
  electrical, slack, corners, macros, drc, mutants, constrained, clocks,
  exceptions, sdc, ir, routing and goals; record under `--release`.
  ASAP7 has no antenna rules and no LVS deck, so antenna is not applicable
  and lvs traced metal and vias only.
- Own checks passed: four-state, scan shift (28 chains), clock tree
  (clk_core 344.9 ps insertion and 61.2 ps skew at SS, 58.6 ps skew at
  FF; clk_tx 334.9 ps), lane spread, SLVT share, starting utilization and
  timing models.

What is open:

- Idle power (own check): 26.85% of full load against 15% (4.866 mW idle,
  18.121 mW full). The clock buffers that no gate stops draw 3.363 mW of
  it (SRAM branches 0.914, clk_core free branch 1.250, clk_tx 0.826 mW)
  against 1.33 mW budgeted (plan section 7.1, `make idle-clock-loads`).
  Stopping the SRAM branches, the clk_tx register branches and the lane
  registers at idle would still leave 17.1% by subtraction; 15% needs the
  599 ungated clk_core registers in every unit gated too, an RTL change
  that was not attempted. It has been missed by three attempts or more
  with their causes stated (signoff/pending).
- Faults under `--release`: the idle-power fault cannot catch while its
  check fails on the clean build; `make faults` shows it failing on a
  spoiled copy. The clock-tree fault's entry is mended on main (7a729ea)
  but has not been through a `--release` run.

Known weaknesses: one mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on, which changes
only clock activity. If the return-lane reset and an acknowledgement's
toggle reach clk_core in the same setup window, the two synchronizers can
settle apart and give one spurious message event; it carries the last held
message whole, so it is ignored as a repeat but counts once more in
MESSAGE_COUNT (read from the logic; simulation has no delays). The bench
does not exercise shift mode or the 430 ps lane window (simulation has no
delays). Epoch numbers past 255 are exercised by the `epoch_wrap` test,
which follows `close_guard` in one bench run (`+test=close_guard
+then=epoch_wrap`), because sign-off allows the bench twelve runs; it
passes. Branch balancing uses SS arrivals only. The ECO times its own
clock repair on placement estimates and on extracted wires of nets that
gained a pin; the route put those registers 7 ps earlier to 59 ps later
(runs/free-trim.rst), and the trimming reads them a fixed 25 ps late
instead of mending the estimate. The ECO's hold swaps cannot slow a path
whose cells are all RVT already, and hold repair leaves the lane paths
alone. The ECO routes every net again after its repair, so its repair
works on wires that the route then changes. Margins stay thin: setup +1.3
ps and hold +2.2 ps. Why the ECO's design repair left a scan flop's net on
an estimate in one order of commands and buffered it in another was not
read.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
The RTL has changed twice since, each time with its reason in plan section
8: commit 5e69254 clock-gates the hold registers of the bus crossings and
the log manager's rotation selects (idle-power report), and commits
1576246 to 5ed3b9f mend six reset and crossing faults at the ports, in the
bus crossings, the session register, the framer and the acknowledgement
crossing (bench tests `reset_outputs`, `core_pulse`, `hold_tx_reset`,
`preset_session` and `old_session_ack`, which fail on the RTL before them).
CI runs coverage with the bench and mutants on every landing.

## Targets

Every figure comes from release-1.2 (commit 3e25f93, runs/release-1.2.rst):
its sign-off, its own checks and, for the first two rows, its bench runs.

| Target | Limit | release-1.2 |
|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 (bench `test=workload`) |
| Last ack beat to first released write | 15.373 ns max | 7.22 ns (largest over the bench runs) |
| Setup WNS, both modes, SS (signoff) | 0 ps min | +1.3 ps |
| Hold WNS, both modes, FF (signoff) | 0 ps min | +2.2 ps |
| Starting utilization | 52% | 50.11% |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 67,982 placed |
| SLVT share of cells | 32% max | 3.84% |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max |
| Line and branch coverage | 90% min | 100%, 100% |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 61.2 ps, 344.9 ps |
| clk_core skew at FF | 80 ps max | 58.6 ps |
| clk_tx insertion at SS | 350 ps max | 334.9 ps |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 55.0 ps, 59.4 ps (doc/generated/lane_skew.rst) |
| Idle against full-load cell power | 15% max | 26.85% (missed; doc/generated/idle_power.rst) |
| Clock slew at TT (signoff) | 60 ps max | 50.1 ps |
| Data slew at SS and FF (signoff) | 320 ps max | 300.1 ps at SS, 266.8 ps at FF |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) |
| Routing DRC | none | none |

The lane-skew and idle-power reports for the hub and PHY owners in
doc/generated/ were written by `make reports REPORT_RUN=release-1.2` from
release-1.2's final database and name that run. Flat timing across a
hierarchy does not apply: the block is one flat level.

## Release 1.2

Release 1.2 is commit **3e25f93**, with listed misses; it is not signed
off. Its release run, release-1.2 (runs/release-1.2.rst), built every result
from a clean checkout with an empty build folder and the locked limits
beside it, by `make signoff` (SIGNOFF PASS; own check idle power failing),
and ran `signoff run signoff/nikau_cle.toml --release` on that build:
SIGNOFF FAIL with 30 passed, failed only on faults (8 of 10 caught; see
Status). Its ECO database is byte for byte that of trial free-trim-4
(runs/free-trim.rst). Release 1.1 (def6786, runs/release-1.1.rst) and
release 1.0 (894c9cc, runs/release-1.0.rst) are superseded. Main has
changed since 3e25f93 only in documents, run records, the recorded
figures and the two fault entries of 7a729ea.

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing; `.ci/run` calls it |
| `make bench` | The testbench on the RTL through `signoff run --only design,bench` |
| `make model` | Reference model self test and the Murphi protocol models |
| `make place` | Synthesis, floorplan, power grid, placement and scan |
| `make checks` | The project's own checks (`make faults` shows each one failing on a spoiled input) |
| `make route final` | Clock trees, routing, ECO, fill, extraction and GDS |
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
