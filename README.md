# Nikau-CLE

Nikau-CLE is the checkpoint log engine of one memory-controller pair in the
memory hub of a fault-tolerant server. It compresses each dirty 64-byte line
that the hub writes back (base plus delta, zero and repeated-value encodings),
appends it as a record to a 48 KiB log in twelve SRAM banks, and streams the
log to the backup over four source-synchronous 32-bit lanes with a CRC-32 flit
after every seven flits. Posted I/O writes are held in six SRAMs with their
epoch and released in order once the backup has acknowledged the epoch on an
8-bit return lane. The block is one flat level, `nikau_cle`, in ASAP7 at
1.06 GHz, with four clocks (`clk_core`, `clk_tx`, `clk_ack`, `pclk`) and two
modes (`func`, `shift`).

## Status

Not signed off. The trial netlist is being brought up: see the table below
and runs/ for what has been run.

## Targets

| Target | Limit | Measured | Run, commit |
|---|---|---|---|

## Layout

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks run on every landing (`.ci/run` calls it) |
| `make bench` | The testbench on the RTL through `signoff run --only design,bench` |
| `make model` | Reference model self test and the Murphi protocol models |
| `make place` | Synthesis, floorplan, power grid and placement |
| `make signoff` | Every result from a clean checkout, then the sign-off run |

The test command is `make ci`.

## Tools

The project needs the machine's `signoff` command (version 1.6 or later),
which is its sign-off, and Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs Debian's `rumur`.
