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

![Routed nikau_cle, release run release-1.4](runs/release-1.4.png)

## Status

**SIGNOFF PASS under `signoff run`; SIGNOFF FAIL under `--release`, on
faults alone.** Release 1.4 (views 2ca15c3, the RTL of 5abaa1b, the flow of
f69c30a) passed `signoff run --record` with SIGNOFF PASS (29 passed; not
applicable: frozen, antenna, levels, faults and record). `signoff run
--release` on the same build gave SIGNOFF FAIL (30 passed, record 21 of 21;
failed: faults, 7 of 10), because the project's own checks of the clock
tree, the timing model and idle power miss the specification, so their
planted faults cannot show them turning from pass to fail (see Release 1.4
below). Release 1.4 holds the six reset and crossing mends of 5abaa1b.

What is closed, in release-1.4:

- Sign-off: lock, rebuilt (the six committed views), size, structure,
  design, bench (18 of 18), coverage (100% lines and branches), equiv,
  crossings (10 of 10, with the narrowed reset entries), lvs, rtl, gatesim,
  placement, grid, power, macros, electrical, parasitics, corners, slack
  (setup +0.9 ps at SS, hold +1.5 ps at FF), mutants, drc, exceptions,
  clocks (clk_core port skew 41.8 ps, clock slew 49.1 ps), constrained,
  sdc, ir, routing and goals. ASAP7 has no antenna rules and no LVS deck,
  so antenna is not applicable and lvs traced metal and vias only.
- Own checks passed: four-state, scan shift (28 chains), lane spread, SLVT
  share and starting utilization. `make faults` rejected each of its ten
  spoiled inputs.
- The six reset and crossing faults are mended, each with a bench test that
  fails on the RTL before the mend (plan section 8).

What is open, each with its cause in signoff/pending and
runs/release-1.4.rst:

- Clock tree (own check): clk_core insertion 370.0 ps against 350 ps and
  skew 90.3 ps against 80 ps at SS, skew 81.5 ps at FF, and clk_tx
  insertion 352.6 ps against 350 ps. The ECO now moves tree buffers that
  stand far from their loads, which took the latest clk_core register from
  386.8 ps (release-1.3) to 370.0 ps. The free subtree is still nine
  buffers deep, its moved third level takes its input over 100 um, and the
  root feed stands 45 um short of the buffers that it drives. Trial
  tree-moves-1 made the same moves in the tree stage; judged at global
  route it ended clk_core 15.8 ps later and setup 91 ps worse than
  release-1.3, so the next step is the free subtree's clustering in the
  tree builder (runs/tree-moves.rst). Trial relocate-2, which also moved buffers with two loads, moved two gate
  drivers and the root feed, spread clk_core over 119 ps on placement
  estimates and was stopped. Release 1.2 met this check.
- Timing model (own check): one arc at FF, the clock to output of
  `io_out_strb[15]`, is 3.3 ps shorter in the model than in the block (2.0
  ps and 1% allowed). The posted-write pins stand on the north edge above
  the data SRAMs, so the output pin buffer sits 19 um below the pin and the
  port keeps about 25 um of wire, which a model carries as capacitance
  only. The pin placement was not changed.
- Idle power (own check): 27.23% of full load against 15% (4.954 mW idle,
  18.193 mW full). The 549 clock buffers that no gate stops draw 3.441 mW
  of it (SRAM branches 0.938, clk_core register branches 1.153, clk_tx 0.870
  mW) against 1.33 mW budgeted (plan section 7.1, `make idle-clock-loads`).
  On release-1.2's figures, stopping the SRAM branches, the clk_tx register
  branches and the lane registers at idle would still have left 17.1% by
  subtraction; 15% needs the ungated clk_core registers in every unit
  (601) gated too, an RTL change that was not attempted. It has been
  missed by three attempts or more with their causes stated.
- Faults under `--release`: 7 of 10 caught. The clock-tree, timing-model
  and idle-power faults cannot show their checks turning from pass to fail
  while those checks fail on the clean build. `make faults` on the same
  build rejected each of its ten spoiled inputs, those three among them.

Known weaknesses: sign-off's margins are thin (setup +0.9 ps at SS, hold
+1.5 ps at FF). One mutant survives within the bars, the clock-gate
enable of the commit controller's message counter held on, which changes
only clock activity. If the return-lane reset and an acknowledgement's
toggle reach clk_core in the same setup window, the two synchronizers can
settle apart and give one spurious message event; it carries the last held
message whole, so it is ignored as a repeat but counts once more in
MESSAGE_COUNT (read from the logic; simulation has no delays). The pclk
copies of the core and transmit resets still feed single flags of the APB
logic (a transfer's reason and send, the counters' phase) as data terms;
read from the logic, each can take the reset one pclk cycle late with no
lasting partial effect, because the crossing's handshake reset follows at
once, but this was not simulated with delays. The bench does not exercise
shift mode or the 430 ps lane window (simulation has no delays). Because
sign-off allows the bench twelve runs, some tests follow another in one
run (`+then`): `epoch_wrap`, which takes epoch numbers past 255, follows
`close_guard`, `ack_faults` follows `rst_ack`, `preset_status` follows
`rst_apb`, and the five reset tests share one run; all pass. Branch
balancing uses SS arrivals only. The ECO times what it moves, and its own
clock repair, on placement estimates and on extracted wires of nets that
gained a pin; the route put the clock-repair registers 7 ps earlier to 59
ps later (runs/free-trim.rst), and the trimming reads them a fixed 25 ps
late instead of mending the estimate. The rule that keeps gate drivers in
place looks only at the cell that drives the buffer, so a gate driver
behind a delay cell can move where the move's limits allow it (trial
relocate-2); at the limits of release-1.4 none did. The ECO's hold swaps
cannot slow a path whose cells are all RVT already, and hold repair leaves
the lane paths alone. The ECO routes every net again after its repair, so
its repair works on wires that the route then changes. Why the ECO's
design repair left a scan flop's net on an estimate in one order of
commands and buffered it in another was not read.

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

Every figure comes from release-1.4 (commits f69c30a and 2ca15c3,
runs/release-1.4.rst): its sign-off, its own checks and, for the first two
rows, its bench runs.

| Target | Limit | release-1.4 |
|---|---|---|
| Link drain, flits per transmit cycle | 1.0 min | 1.0 (bench `test=workload`) |
| Last ack beat to first released write | 15.373 ns max | 7.22 ns (largest over the bench runs) |
| Setup WNS, both modes, SS (signoff) | 0 ps min | +0.9 ps |
| Hold WNS, both modes, FF (signoff) | 0 ps min | +1.5 ps |
| Starting utilization | 52% | 50.21% |
| Cells (planned 50,000) | 100,000 max (lock) | 51,781 synthesized, 67,591 placed |
| SLVT share of cells | 32% max | 3.84% |
| Scan chains, flops per chain | 500 max | 28 chains, 481 max |
| Line and branch coverage | 90% min | 100%, 100% |
| clk_core skew, insertion at SS | 80 ps, 350 ps max | 90.3 ps, 370.0 ps (both missed) |
| clk_core skew at FF | 80 ps max | 81.5 ps (missed) |
| clk_tx insertion at SS | 350 ps max | 352.6 ps (missed) |
| clk_core port skew (signoff) | 47.15 ps max | 41.8 ps at SS, 40.9 ps at FF |
| Lane spread, lane to lane at SS | 60 ps, 150 ps max | 58.3 ps, 78.3 ps (doc/generated/lane_skew.rst) |
| Idle against full-load cell power | 15% max | 27.23% (missed; doc/generated/idle_power.rst) |
| Clock slew at TT (signoff) | 60 ps max | 49.1 ps |
| Data slew at SS and FF (signoff) | 320 ps max | 286.5 ps at SS, 270.4 ps at FF |
| Static IR drop per rail | 2% max | 1.89% (13.2 mV) |
| Routing DRC | none | none |

The lane-skew and idle-power reports for the hub and PHY owners in
doc/generated/ were written by `make reports REPORT_RUN=release-1.4` from
release-1.4's final database and name that run. Flat timing across a
hierarchy does not apply: the block is one flat level.

## Release 1.4

Release 1.4 is commit **2ca15c3** (views of the RTL of 5abaa1b and the flow
of f69c30a), with the own-check misses listed above. Its release run,
release-1.4 (runs/release-1.4.rst), ran the ECO onward on release-1.3's
routed database, which a clean checkout of f69c30a with an empty build
folder reproduced byte for byte through the routed database before it was
stopped; the views were committed as 2ca15c3, and sign-off, `--record`,
`--release` and the own checks ran on that build. Release 1.3 (e39a2e6)
failed sign-off on slack and clocks, and release 1.2 (3e25f93) passed
sign-off but predates the reset and crossing mends. Releases 1.1 (def6786)
and 1.0 (894c9cc) are superseded. No script or patch of an ECO or metal
change stands outside the flow. Trial relocate-2's ECO rules stay on their
branch (cdc49ea), unmerged, and so do trial tree-moves-1's tree-stage
moves (4b899d2) and trial late-leaf-1's ECO step (b7efef6).
Main has changed since 2ca15c3 only in documents, run records, the pending
rows, the recorded figures and the generated reports.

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
