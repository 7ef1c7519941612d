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

![Routed nikau_cle, run make-2](runs/make-2.png)

## Status

**Not signed off.** `make signoff` has been run in one piece from a clean
checkout twice: make-1 (commit 5a21aad) and make-2 (commit a90ada8, the
flow of this commit). Each rebuilt everything from the sources to GDS, then
ran `signoff run signoff/nikau_cle.toml` in both modes at SS, TT and FF, and
the project's own checks. make-2 ended in SIGNOFF FAIL with 24 checks
passed; routing, slack, clocks and electrical are open, each with its figure
and cause in signoff/pending, and runs/make-2.rst gives the report lines.
Its figures are recorded in runs/signoff.csv.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8):
the full passes and their reports call for no RTL change. From here on an
RTL change needs a reason from a report, a review finding or a failing
test.

What is closed, in make-2 unless stated:

- Sign-off checks passed: lock, size, structure, design, bench, coverage,
  mutants, gatesim (synthesized and final netlists), equiv, rtl, crossings,
  placement, macros, grid, power, ir, drc, lvs, corners, parasitics,
  constrained, exceptions, sdc and goals. ASAP7 has no antenna rules and no
  LVS deck, so antenna is not applicable and lvs traced metal and vias only
  (signoff's notes).
- Input-port hold: no input port misses hold (route-1: 298 endpoints at SS,
  725 at FF); `scan_mode` is buffered; 20 slow clock pins behind one
  far-reaching leaf are answered (9 pins remain, at 64.6 ps against 60).
- Own checks passed: scan shift through all 28 chains, four-state, SLVT
  share (3.88%), starting utilization (50.17%), clock tree at FF, lane
  spread at FF.
- Hand-off views (`make views`: abstract LEF, both modes' SDCs, a timing
  model and SPEF per corner, one corner a session) were written once, on
  make-1's database; their timing agrees with sign-off's (runs/make-1.rst).
- Protocol models: both Murphi models pass (`make model`).

What is open:

- Sign-off: setup -36.5 ps at SS on 55 endpoints; hold -7.8 ps at SS and
  -13.4 ps at FF on scan shift paths; 9 clock pins at 64.6 ps at TT; 354
  pins over the slew limit at SS on long nets (no repair runs on extracted
  wires yet); one M4 spacing marker at an SRAM pin, the same in every run.
- Own checks: clk_core skew 104.0 ps and insertion 405.0 ps at SS, clk_tx
  insertion 447.9 ps; lane 0 spread 64.9 ps at SS (route-1: 56.9 ps, cause
  not settled); idle cell power 39.45% of full load against 15%.
- Idle power: the cause is settled (runs/make-1.rst, plan section 7): the
  clock buffers ahead of the gates draw 6.1 mW of the 7.98 mW at idle,
  mostly delay chains that hold the free leaves back to the gated branches.
  The remedy lies in the clock tree, not in the RTL.
- No ECO stage: one tried on make-1's routed database left 1,971 nets
  broken in its incremental detailed route and was not added.

Runs route-sram and route-2 were tried and withdrawn (SRAM clocks three
levels up; clock drivers sized by placement-wire edges, whose `scan_mode`
buffers also broke the netlist's structure); runs/ records both.

Known weaknesses: one mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on. It changes only
the counter's clock activity, which no port shows, so it is an equivalent
mutant for the bench and affects power only. The bench does not exercise
shift mode or the 430 ps lane window (simulation has no delays). Epoch
numbers past 255 are exercised by the `epoch_wrap` test, which follows
`close_guard` in one bench run (`+test=close_guard +then=epoch_wrap`),
because sign-off allows the bench twelve runs. It closes and acknowledges
302 epochs, holds the 98 posted writes of epochs 160 to 255 on `io_out`
across the wrap and checks their release in order, and holds the close of
epoch 31 on the guard (writes of epoch 160, 127 behind) for 808 core cycles.
It passes on the RTL of this commit. The idle-power check of a90ada8 ran in make-2 with clocks not
propagated (38.84%); it was run again on that database with the corrected
Makefile (39.45%), and its spoiled-input fault case was not rerun after
that change.

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, e22fec9 |
| Last ack beat to first released write | 15.373 ns max | 7.15 ns | bench, largest over runs, e22fec9 |
| Setup WNS, both modes, SS (signoff) | 0 ps min | -36.5 ps (missed) | make-2, a90ada8 |
| Hold WNS, both modes, SS / FF (signoff) | 0 ps min | -7.8 / -13.4 ps (missed) | make-2, a90ada8 |
| Placed setup WNS at SS (ideal clocks) | -47 ps min | -0.4 ps | place-fix, e22fec9 |
| Starting utilization | 52% | 50.17% | make-2, a90ada8 |
| Cells (planned 50,000) | 100,000 max (lock) | 52,059 placed, 68,541 routed | place-fix, make-2 |
| SLVT share of cells | 32% max | 3.88% | make-2, a90ada8 |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | make-2, a90ada8 |
| Line and branch coverage | 90% min | 100%, 100% | make-2 sign-off, a90ada8 |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 104.0 ps, 405.0 ps (missed) | make-2, a90ada8 |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 64.9 ps (missed), 131.2 ps | make-2, a90ada8 |
| clk_tx insertion at SS | 350 ps max | 447.9 ps (missed) | make-2, a90ada8 |
| Idle against full-load cell power | 15% max | 39.45% (missed) | own check on make-2 database, checks of this commit |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) | make-2, a90ada8 |
| Routing DRC | none | 1 M4 spacing marker | make-2, a90ada8 |

Flat timing across a hierarchy does not apply: the block is one flat level.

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
| `make views` | Hand-off views, one corner a session (run once, on make-1) |

The test command is `make ci`. Builds go to build/, which may be a link to a
folder elsewhere.

## Documents

- doc/plan.rst: the design plan, with its budgets, floorplan and clocking.
- doc/interface.rst: the ports and registers, enough to verify the block from.
- doc/design_review.rst: the review findings and what covers each.
- doc/models.rst: the protocol models, their findings and test cases.
- runs/: the run table and a record of each run that decided something.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its
sign-off; only SIGNOFF PASS is signed off. It also needs Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
needs Debian's `rumur`.
