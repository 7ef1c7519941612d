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

**Not signed off. Release 1.0 (894c9cc) is made with listed misses** (see
Release 1.0 below).

The latest full run of the flow is **make-6** (runs/make-6.rst): `make
signoff` on a clean checkout of a8df636, with an empty build folder and the
locked limits beside it, on a new machine. It ended in SIGNOFF FAIL with 26
checks passed; failed: slack (open), electrical (its pending row had nothing
left under it and is removed since) and rebuilt (the committed views were
release-1.0's; make-6's were committed after it, and eco-12's since). Figures are in
runs/signoff.csv. The ECO stage of a8df636 repeated trial eco-7 exactly.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
Commit 5e69254 changed the RTL after the freeze, with the idle-power report
as its reason: the hold registers of the bus crossings and the log
manager's rotation selects are clock-gated.

What is closed, in make-6:

- Sign-off checks passed: lock, size, structure, bench, equiv, design,
  coverage (100% lines and branches), crossings, placement, grid, lvs, power
  (139.8 mW), rtl, gatesim, macros, parasitics, corners, drc, mutants,
  exceptions, constrained, sdc, ir (1.88%), routing, clocks and goals.
  ASAP7 has no antenna rules and no LVS deck, so antenna is not applicable
  and lvs traced metal and vias only.
- Electrical: no pin over the slew or capacitance limits (worst slew 319.4 ps
  at SS against 320).
- Clocks: clock slew at TT 48.7 ps (60 allowed), clk_core port skew 31.5 ps
  (47.15 allowed).
- clk_tx insertion 345.7 ps at SS (350 allowed); the clk_core tree at FF
  (77.9 ps skew, 277.8 ps insertion).
- Own checks passed: four-state, scan shift (28 chains), lane spread (49.4
  to 52.9 ps per lane, 58.8 ps lane to lane at SS), SLVT share (3.88%),
  starting utilization (50.11%).

What is open, in make-6:

- Slack: setup -15.0 ps at SS on 2 clock-gate enables fed from `cap_valid`,
  whose gate clock arrives about 215 ps before the mean register arrival that
  the input budget counts from; hold -0.9 ps at FF on 4 `capture_addr`
  registers fed from `cap_addr`, whose padding the ECO sizes before it
  routes every net afresh.
- Clock tree (own check): clk_core skew 88.1 ps and insertion 375.5 ps at
  SS (80 and 350 allowed).
- Idle power: 27.32% of full load against 15%.
- Timing models: with the corrected table look-up (2c8ca29), 2 of 64 arcs
  at each corner, `scan_out[0]` and `scan_out[27]`, whose drivers stand far
  from their pins. Before that correction the check also reported 3 to 13 ps
  on the functional outputs; that was the check's own error (plan, section
  9.1).
- Faults under `--release` (release-1.0): the clock-tree, idle-power and
  timing-model faults cannot show their check turning from pass to fail
  while the check fails on the clean build.

After make-6, ECO trials on copies of its routed database changed only the
ECO stage (runs/eco-8.rst to eco-12.rst): output pins with far drivers get a
buffer beside the pin, fed through repeaters; setup repair and input-port
hold padding aim 20 ps above zero for the full route that follows; the
clock trunks were tried on M6-M7 with no effect beyond the spread between
routes. The last of them, **eco-12**, is merged to main (31ad592), and its
views are the committed ones. On make-6's route it met hold (+0.4 ps at FF)
and electrical (worst slew 317.6 ps), its timing models agree with the block
on all 64 arcs at every corner, and setup stays open at -17.7 ps on the
same `cap_valid` clock-gate enables; clk_core at SS is 89.4 ps and 375.8
ps. It has not been through a full run: the next full run of main is
expected to repeat it, since the stages before the ECO repeat exactly.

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
routes every net afresh, so its repair works on wires that the route then
changes: input-port hold moved by about 12 ps between the repair and the
routed result in eco-9, and the `cap_valid` gate enables ended anywhere
from met to -17.9 ps in trials with the same 10 ps aim.

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, make-6, a8df636 |
| Last ack beat to first released write | 15.373 ns max | 7.15 ns | bench, largest over runs, make-6, a8df636 |
| Setup WNS, both modes, SS (signoff) | 0 ps min | -15.0 ps (missed) | make-6, a8df636 |
| Hold WNS, both modes, FF (signoff) | 0 ps min | -0.9 ps (missed) | make-6, a8df636 |
| Starting utilization | 52% | 50.11% | make-6, a8df636 |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 64,879 final | make-6, a8df636 |
| SLVT share of cells | 32% max | 3.88% | make-6, a8df636 |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | make-6, a8df636 |
| Line and branch coverage | 90% min | 100%, 100% | make-6, a8df636 |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 88.1 ps, 375.5 ps (missed) | make-6, a8df636 |
| clk_core skew at FF | 80 ps max | 77.9 ps | make-6, a8df636 |
| clk_tx insertion at SS | 350 ps max | 345.7 ps | make-6, a8df636 |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 52.9 ps, 58.8 ps | make-6, a8df636 |
| Idle against full-load cell power | 15% max | 27.32% (missed) | make-6, a8df636 |
| Clock slew at TT (signoff) | 60 ps max | 48.7 ps | make-6, a8df636 |
| Data slew at SS (signoff) | 320 ps max | 319.4 ps | make-6, a8df636 |
| Static IR drop per rail | 2% max | 1.88% (13.2 mV) | make-6, a8df636 |
| Routing DRC | none | none | make-6, a8df636 |

The lane-skew and idle-power reports for the hub and PHY owners in
doc/generated/ were written by `make reports` from release-1.0's final
database and name that run. Flat timing across a hierarchy does not apply:
the block is one flat level.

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
