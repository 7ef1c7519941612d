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

![Routed nikau_cle, run make-5](runs/make-5.png)

## Status

**Not signed off.** The latest full run, make-5, was `make signoff` from a
clean checkout (stages to detailed route on 07229c1, the ECO stage and
sign-off on 5e8a30d, whose only flow change is the ECO stage; see
runs/make-5.rst). It ended in SIGNOFF FAIL with 24 checks passed. Its only
failed check, routing, fails because the pending row for routing no longer
had anything under it; that row is now removed. Slack, clocks and
electrical are open, each with its figure and cause in signoff/pending.
Figures are recorded in runs/signoff.csv.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
Commit 5e69254 changed the RTL after the freeze, with the idle-power report
as its reason: the hold registers of the bus crossings and the log
manager's rotation selects are clock-gated. The bench, coverage, mutants
and equivalence ran again on it in make-5.

What is closed, in make-5:

- Sign-off checks passed: lock, size, structure, design, bench, coverage
  (100% lines and branches), equiv, rtl, crossings, gatesim, placement,
  macros, grid, power, ir (1.88%), drc, lvs, corners, parasitics, sdc,
  constrained, exceptions and goals. ASAP7 has no antenna rules and no LVS
  deck, so antenna is not applicable and lvs traced metal and vias only.
- Routing: no violation after the detailed route or the ECO, and no open
  net. The M4 marker at the descriptor SRAM pin of every earlier run is gone
  with a 0.048 um gap between the two descriptor SRAMs.
- Setup: met in both modes at every corner (+2.2 ps at SS).
- Own checks passed: four-state, scan shift (28 chains), lane spread (50.1
  to 53.4 ps per lane, 60.6 ps lane to lane at SS), SLVT share (3.88%),
  starting utilization (50.11%).
- The ECO stage (flow/eco.tcl) repairs on extracted wires, legalizes the
  new cells, routes again and checks connectivity; `make route final`
  includes it.

What is open:

- Hold: -2.3 ps at FF on 5 SRAM write-data endpoints of log bank 9.
- Clocks: 23 clock pins at up to 94.3 ps at TT (60 allowed); clk_core port
  skew 50.3 ps against 47.15 ps on 14 port registers.
- Electrical: 58 pins over the slew limit at SS on long nets, which the
  ECO's repair does not see on its own wire estimates.
- Clock tree (own check): clk_core skew 89.0 ps and insertion 375.0 ps at
  SS, 81.0 ps skew at FF, clk_tx insertion 452.4 ps. The distribution from
  the south pin to the gates costs 160 to 190 ps at SS on the kit's
  resistive clock wires (runs/sram-branch.rst).
- Idle power: 26.84% of full load against 15% (make-2: 39.45%).

Clock tree and idle power have each been missed by three attempts with
their causes stated (signoff/pending); they stay open with their best
figures.

Known weaknesses: one mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on, which changes
only clock activity. A mutant that removes the reset term from a crossing's
hold-gate enable is set aside in the same way. The bench does not exercise
shift mode or the 430 ps lane window (simulation has no delays). Epoch
numbers past 255 are exercised by the `epoch_wrap` test, which follows
`close_guard` in one bench run (`+test=close_guard +then=epoch_wrap`),
because sign-off allows the bench twelve runs; it passes. The ECO's hold
guard on its Vt swaps puts back every swap on a path whose hold gets worse
(132 in make-5). Branch balancing uses SS arrivals only. The scan-port
buffers stand far from their pins in some runs, and the re-stitch takes a
late step of up to 3 ps as free. The committed hand-off views (views/)
were written by `make views` from a routed database of 2a39df6 before its
ECO stage, not from make-5, so sign-off's rebuilt check is expected to fail
until the next full run rebuilds them (signoff/pending). The timing models
leave out the wire from the last driver to each output pin (1.1 to 13.2 ps
at SS, 165.5 ps on `scan_out[0]`).

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, make-5, 5e8a30d |
| Last ack beat to first released write | 15.373 ns max | 7.15 ns | bench, largest over runs, make-5, 5e8a30d |
| Setup WNS, both modes, SS (signoff) | 0 ps min | +2.2 ps | make-5, 5e8a30d |
| Hold WNS, both modes, FF (signoff) | 0 ps min | -2.3 ps (missed) | make-5, 5e8a30d |
| Starting utilization | 52% | 50.11% | make-5, 5e8a30d |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 64,638 final | make-5, 5e8a30d |
| SLVT share of cells | 32% max | 3.88% | make-5, 5e8a30d |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | make-5, 5e8a30d |
| Line and branch coverage | 90% min | 100%, 100% | make-5, 5e8a30d |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 89.0 ps, 375.0 ps (missed) | make-5, 5e8a30d |
| clk_core skew at FF | 80 ps max | 81.0 ps (missed) | make-5, 5e8a30d |
| clk_tx insertion at SS | 350 ps max | 452.4 ps (missed) | make-5, 5e8a30d |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 53.4 ps, 60.6 ps | make-5, 5e8a30d |
| Idle against full-load cell power | 15% max | 26.84% (missed) | make-5, 5e8a30d |
| Clock slew at TT (signoff) | 60 ps max | 94.3 ps (missed) | make-5, 5e8a30d |
| Static IR drop per rail | 2% max | 1.88% (13.2 mV) | make-5, 5e8a30d |
| Routing DRC | none | none | make-5, 5e8a30d |

The lane-skew and idle-power reports for the hub and PHY owners are in
doc/generated/, written by `make reports` from make-5's final database.
Flat timing across a hierarchy does not apply: the block is one flat level.

## Release 1.0

Not released. The release run (`make signoff` and `signoff run
signoff/nikau_cle.toml --release` from a clean checkout of the release
commit) has not been made, because sign-off does not pass yet.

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
