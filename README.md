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

The flow on main (since 3af65d6) has met every sign-off check on a copy of
make-6's routed database: trial **eco-16** (runs/eco-16.rst) ran main's ECO
stage, fill, views and sign-off there, and failed only on the pending row
of slack, which then had nothing under it and is removed, and on the
committed views, which are eco-16's since. `signoff run` of the committed
tree at b4ea671 on eco-16's build then gave **SIGNOFF PASS** (30 passed;
frozen, antenna, levels and faults not applicable). Setup met by 0.6 ps at
SS, hold by 1.7 ps at FF, slew by 2.3 ps. That verdict is of a trial
database, not of a full run from a clean checkout, so the block is not
counted as signed off. It has not been through a full run: the
stages before the ECO repeat exactly at 8 threads (make-6 repeated make-5's
route), so a full `make signoff` of main is expected to repeat eco-16, but
that is not shown. The next step is that full run, then the release run.

The latest full run of the flow is still **make-6** (runs/make-6.rst, a8df636,
SIGNOFF FAIL with 26 passed: setup -15.0 ps, hold -0.9 ps). Two later full
runs (make-7, make-8) were stopped once trials of their commits had shown
the same misses.

How setup and slew were closed on make-6's route (trials eco-13 to eco-16,
each on a copy of it):

- The `cap_valid` clock-gate enables cross about 150 um from the west-edge
  logic to the capture gates, which are clocked some 200 ps before the mean
  register arrival that the input budget counts from (doc/plan.rst,
  section 3.2). Routed on M2, that wire cost 106 to 114 ps at SS.
- The global router takes an untouched net's guide from its old wire, so the
  ECO's full reroute kept make-6's detour for the enable net (eco-12). The
  nets of the setup paths under the repair's aim now lose their wires first
  (a29059e, eco-13); the long ones get repeaters (da0612b, eco-14); and the
  ECO's global route leaves half of M2 and M3 (b85e21f, eco-15). In eco-16
  the enables met with 12.1 ps to spare, on M5-M6.
- Design repair judged a scan flop's 85 um net by an estimate (224 ps)
  where its extracted wire gave 273 ps, and the route took it to 320.8 ps
  (eco-14). Design repair in the ECO now aims 35% under the slew limit
  (544cf09), at the cost of 581 buffers.

**RTL freeze** is declared on the RTL of e22fec9 (doc/plan.rst, section 8).
Commit 5e69254 changed the RTL after the freeze, with the idle-power report
as its reason: the hold registers of the bus crossings and the log
manager's rotation selects are clock-gated.

What is closed, in eco-16 (main's flow on make-6's route):

- Sign-off checks passed: lock, size, structure, bench, equiv, design,
  coverage (100% lines and branches), crossings, placement, grid, lvs,
  power (139.9 mW), rtl, gatesim, macros, parasitics, corners, drc,
  mutants, exceptions, constrained, sdc, ir (1.89%), routing, clocks,
  electrical, goals and record; every timing item of slack. ASAP7 has no
  antenna rules and no LVS deck, so antenna is not applicable and lvs
  traced metal and vias only.
- Own checks passed: four-state, scan shift (28 chains), lane spread
  (48.6 to 52.3 ps per lane, 58.7 ps lane to lane at SS), SLVT share,
  starting utilization, timing models.

What is open:

- A full `make signoff` of main from a clean checkout (above), and so the
  sign-off verdict of the committed flow.
- Clock tree (own check): clk_core skew 89.8 ps and insertion 377.5 ps at
  SS (80 and 350 allowed), and 80.6 ps skew at FF, in eco-16 (make-6: 88.1,
  375.5 and 77.9 ps).
- Idle power: 27.08% of full load against 15% in eco-16 (4.888 mW idle; make-6: 27.32%).
- Faults under `--release` (release-1.0): the clock-tree and idle-power
  faults cannot show their check turning from pass to fail while the check
  fails on the clean build.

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
the route then changes; eco-16's margins (0.6 ps setup, 1.7 ps hold, 2.3
ps slew) are thin against that. Why the ECO's design repair left the scan
flop's net on an estimate in one order of commands and buffered it in
another was not read.

## Targets

Each figure names the run that made it; the runs are described in runs/.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 | bench `test=workload`, eco-16, 544cf09 |
| Last ack beat to first released write | 15.373 ns max | 7.22 ns | bench, largest over runs, eco-16, 544cf09 |
| Setup WNS, both modes, SS (signoff) | 0 ps min | +0.6 ps | eco-16, 544cf09 |
| Hold WNS, both modes, FF (signoff) | 0 ps min | +1.7 ps | eco-16, 544cf09 |
| Starting utilization | 52% | 50.11% | eco-16, 544cf09 |
| Cells (planned 50,000) | 100,000 max (lock) | 52,110 synthesized, 66,313 final | eco-16, 544cf09 |
| SLVT share of cells | 32% max | 3.80% | eco-16, 544cf09 |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max | eco-16, 544cf09 |
| Line and branch coverage | 90% min | 100%, 100% | eco-16, 544cf09 |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 89.8 ps, 377.5 ps (missed) | eco-16, 544cf09 |
| clk_core skew at FF | 80 ps max | 80.6 ps (missed) | eco-16, 544cf09 |
| clk_tx insertion at SS | 350 ps max | 330.0 ps | eco-16, 544cf09 |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 52.3 ps, 58.7 ps | eco-16, 544cf09 |
| Idle against full-load cell power | 15% max | 27.08% (missed) | eco-16, 544cf09 |
| Clock slew at TT (signoff) | 60 ps max | 56.8 ps | eco-16, 544cf09 |
| Data slew at SS (signoff) | 320 ps max | 317.7 ps | eco-16, 544cf09 |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) | eco-16, 544cf09 |
| Routing DRC | none | none | eco-16, 544cf09 |

eco-16 is a trial: main's ECO stage, fill, views and sign-off on a copy of
make-6's routed database (runs/eco-16.rst), not a full run.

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
