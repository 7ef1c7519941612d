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

![Placed nikau_cle, run place-fix](runs/place-fix.png)

## Status

**Not signed off.** The trial netlist is complete and placed within its
timing target: the specification, the review table, the reference and
protocol models, the full RTL, the testbench and the flow through placement
have landed, and CI passes. No clock tree, routing, GDS or full
`signoff run` has been made on the design yet, so every layout, timing,
power and deck check of the sign-off is still open, and so is RTL freeze.
signoff/pending lists the open items of the project's own checks.

What is closed:

- Testbench: all twelve runs pass on the RTL, with 100% of lines and
  branches covered (one reasoned exclusion) and the mutant bars met
  (`signoff run --only design,bench,coverage,mutants`).
- Protocol models: both Murphi models pass (`make model`).
- Placed timing at SS within 5% of the period, in run place-fix.
- Four-state check: no control output unknown after reset.

Known weaknesses: four mutants survive within the bars (a reset value of
`written_close` in the log manager, which only lets the first epoch-end frame
after a core reset start a cycle early; the new fit test of the compressor
slice; the close term of the capture stage's line credit; and a counter's
clock-gate enable in the commit controller, which affects power only), and
no test yet catches them. The bench does not exercise shift mode, the
430 ps lane window (simulation has no delays), or epoch numbers wrapping
past 255.

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, e22fec9 |
| Last ack beat to first released write | 15.373 ns max | 7.15 ns | bench, largest over runs, e22fec9 |
| Placed setup WNS at SS (ideal clocks) | -47 ps min | -0.4 ps | place-fix, e22fec9 |
| Placed hold WNS at SS (ideal clocks) | 0 ps min | +9.0 ps | place-fix, e22fec9 |
| Starting utilization | 52% | 51.9% planned, 50.2% synthesized | place-fix, e22fec9 |
| Placed cells (planned 50,000) | 100,000 max (lock) | 52,059 | place-fix, e22fec9 |
| SLVT share of cells | 32% max | 0% (placed) | place-fix, e22fec9 |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | place-fix, e22fec9 |
| Line and branch coverage | 90% min | 100%, 100% | coverage, d5b16fc |
| clk_core skew, insertion | 80 ps, 350 ps max | not measured: no tree | |
| Lane spread, lane to lane | 60 ps, 150 ps max | not measured: no tree | |
| clk_tx insertion | 350 ps max | not measured: no tree | |
| Idle against full-load cell power | 15% max | 15.02% (missed; estimate without a clock tree) | own check on place-fix, e22fec9 |
| Setup and hold, both modes, SS and FF | 0 ps min | not measured: no route | |
| Static IR drop per rail | 2% max | not measured | |

Flat timing across a hierarchy does not apply: the block is one flat level.

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing; `.ci/run` calls it |
| `make bench` | The testbench on the RTL through `signoff run --only design,bench` |
| `make model` | Reference model self test and the Murphi protocol models |
| `make place` | Synthesis, floorplan, power grid, placement and scan |
| `make checks` | The project's own checks (`make faults` shows each one failing on a spoiled input) |
| `make cts route final views` | Clock trees, routing, GDS and hand-off views (scripts in progress, not yet run through) |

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
