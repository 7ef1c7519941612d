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

![Routed nikau_cle, run route-1](runs/route-1.png)

## Status

**Not signed off.** The design has been routed, filled and streamed to GDS
once (run route-1, RTL of e22fec9, flow of 1948b60), and
`signoff run signoff/nikau_cle.toml` has judged it in full in both modes at
SS, TT and FF: SIGNOFF FAIL, with 24 checks passed and routing, slack,
clocks, electrical and record open. Each miss stands in signoff/pending with
its figure and cause, and runs/route-1.rst gives the report lines. RTL freeze
is not declared: the idle-power miss (39.58%) may call for more clock gating
in the RTL, and its cause has not been settled yet.

What is closed, in route-1 unless stated:

- Sign-off checks passed: lock, design, bench, coverage, mutants, gatesim
  (synthesized and final netlists), size, equiv, rtl, structure, crossings,
  placement, macros, grid, power, ir, drc, lvs, corners, parasitics,
  constrained, exceptions, sdc and goals. ASAP7 has no antenna rules and no
  LVS deck, so antenna is not applicable and lvs traced metal and vias only
  (signoff's notes).
- Own checks passed on the final database: lane spread, SLVT share, scan
  shift through all 28 chains, starting utilization, four-state.
- Protocol models: both Murphi models pass (`make model`).

What is open:

- Setup -32 ps at SS on 37 endpoints, hold -46 ps on input ports, one router
  marker, 20 clock pins over the slew limit, `scan_mode` unbuffered to the
  clock gates, and no `--record` row yet.
- clk_core skew 125.3 ps and insertion 415.6 ps at SS, clk_tx insertion
  398.7 ps (own clock-tree check).
- Idle cell power 39.58% of full load (own check), against 15%.
- Run route-sram fed the SRAM clocks three levels above their leaves: hold
  repair took 6,873 buffers in place of 10,852, but the SRAMs led their
  writers by up to 114 ps, and sign-off found setup -113.4 ps, hold -83.1 ps
  and IR drop 2.43%. The change was withdrawn; the flow's clock-tree script
  is that of route-1.

Known weaknesses: one mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on. It changes only
the counter's clock activity, which no port shows, so it is an equivalent
mutant for the bench and affects power only (mutants run on the bench of
this commit: survivors 1, 2 and 4 of the earlier draw are now caught by the
runs encodings, rst_core and burst). The bench does not exercise shift mode, the
430 ps lane window (simulation has no delays), or epoch numbers wrapping
past 255. The `make signoff` target, which rebuilds everything from the
sources, has not yet been run from a clean checkout in one piece; route-1
was made by its stages.

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, e22fec9 |
| Last ack beat to first released write | 15.373 ns max | 7.15 ns | bench, largest over runs, e22fec9 |
| Setup WNS, both modes, SS (signoff) | 0 ps min | -32.5 ps (missed) | route-1, e22fec9 |
| Hold WNS, both modes, SS / FF (signoff) | 0 ps min | -45.6 / -36.8 ps (missed) | route-1, e22fec9 |
| Placed setup WNS at SS (ideal clocks) | -47 ps min | -0.4 ps | place-fix, e22fec9 |
| Starting utilization | 52% | 50.17% | route-1, e22fec9 |
| Cells (planned 50,000) | 100,000 max (lock) | 52,059 placed, 67,413 routed | place-fix, route-1 |
| SLVT share of cells | 32% max | 3.94% | route-1, e22fec9 |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | route-1, e22fec9 |
| Line and branch coverage | 90% min | 100%, 100% | route-1 sign-off, e22fec9 |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 125.3 ps, 415.6 ps (missed) | route-1, e22fec9 |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 56.9 ps, 81.5 ps | route-1, e22fec9 |
| clk_tx insertion at SS | 350 ps max | 398.7 ps (missed) | route-1, e22fec9 |
| Idle against full-load cell power | 15% max | 39.58% (missed) | own check on route-1, e22fec9 |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) | route-1, e22fec9 |
| Routing DRC | none | 1 M4 spacing marker | route-1, e22fec9 |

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
| `make views` | Hand-off views (not yet run) |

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
