#!/usr/bin/env bash
# =============================================================================
# ci_checks.sh          Checks run on every landing
# =============================================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# One named step, logged to build/ci/NAME.log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "=== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL (last lines of $log)"
    tail -n 40 "$log"
  fi
  tail -n 3 "$log"
}

# A sign-off run passes when its verdict line is PASS, OPEN or PARTIAL
verdict() {
  local out=$1
  shift
  signoff run signoff/nikau_cle.toml "$@" --out "$out" || return 1
  grep -Eq '"verdict": *"(PASS|OPEN|PARTIAL)"' "$out/report.json"
}

mkdir -p build/ci

# Reference model
step model python3 model/cle_model.py selftest

# Lock, design, bench, coverage and mutants
step function verdict build/ci/function --only lock,design,bench,coverage,mutants

# No control output unknown after reset, in four-state simulation
step four_state make check-four_state

# Flow through global placement, with its own checks
step place make ci-place

# Constraints and taps on the placed database
step early verdict build/ci/early --early build/flow/4_place.odb

# Floorplan and scan targets on the placed database
step floorplan make check-floorplan

# The floorplan check fails on a bad input
step floorplan_fault make check-floorplan-fault

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
