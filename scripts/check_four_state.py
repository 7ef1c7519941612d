#!/usr/bin/env python3
# =============================================================================
# check_four_state.py   No unknown control output after reset
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

# Unknown control outputs allowed after reset
MAX_UNKNOWN_OUTPUTS = 0

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT    = os.path.dirname(SCRIPTS)
BENCH   = "check_four_state_bench"


def fail(reason):
    print(f"FAIL four_state: {reason}")
    sys.exit(1)


# Icarus skips concurrent assertions, which the Verilator bench checks
def compile_bench(sources, roots, output, log):
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", output]
    for root in roots:
        command += ["-s", root]
    command += sources
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--case", help="extra stimulus module, compiled as a second root")
parser.add_argument("--out", default="build/checks/four_state")
args = parser.parse_args()

os.chdir(ROOT)
os.makedirs(args.out, exist_ok=True)

try:
    design = json.load(open("design.json"))
except (OSError, ValueError) as error:
    fail(f"design.json: {error}")

rtl    = list(design["files"])
models = [f"tb/models/{name}.sv" for name in design.get("macros") or []]
bench  = [os.path.join("scripts", "check_four_state_cells.sv"),
          os.path.join("scripts", f"{BENCH}.sv")]
roots  = [BENCH]
if args.case:
    bench.append(args.case)
    roots.append(os.path.splitext(os.path.basename(args.case))[0])

for path in rtl + models + bench:
    if not os.path.isfile(path):
        fail(f"missing source {path}")

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------
simulation = os.path.join(args.out, "bench.vvp")
status, messages = compile_bench(rtl + models + bench, roots, simulation,
                                 os.path.join(args.out, "compile.log"))

# The RTL is simulated as it stands, so a construct that Icarus rejects stops
# the check with its file and line. Icarus also says "sorry" about the
# sensitivity of always_comb blocks, which it compiles all the same.
if status != 0:
    rejected = {}
    for path, line, text in re.findall(r"^(\S+):(\d+): ((?:syntax )?(?:error|sorry).*)$", messages, re.M):
        if "not fully supported" not in text:
            rejected.setdefault((path, int(line)), text)
    if not rejected:
        print(messages[-3000:])
        fail("Icarus rejects the sources")
    for (path, line), text in sorted(rejected.items()):
        print(f"Icarus rejects {path}:{line}: {text}")
    fail(f"Icarus rejects the RTL, see {args.out}/compile.log")

# -----------------------------------------------------------------------------
# Simulate
# -----------------------------------------------------------------------------
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
with open(os.path.join(args.out, "simulation.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)

for line in result.stdout.splitlines():
    if line.startswith("unknown "):
        print(line)

summary = re.search(r"^four_state samples (\d+) unknown (\d+)$", result.stdout, re.M)
if result.returncode != 0 or not summary:
    print(result.stdout[-2000:] + result.stderr[-2000:])
    fail("the simulation did not reach its end")
if int(summary.group(1)) == 0:
    fail("no output was sampled")

unknown = int(summary.group(2))
print(f"FIGURE four_state_unknown_outputs {unknown}")
if unknown > MAX_UNKNOWN_OUTPUTS:
    fail(f"{unknown} control outputs unknown after reset")
print(f"PASS four_state: {summary.group(1)} samples, every control output known")
