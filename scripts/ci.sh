#!/usr/bin/env bash
# Checks run on every landing, from an empty build folder
set -u
cd "$(dirname "$0")/.."

config=signoff/biskra_cpe.toml
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "==== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "==== $name FAILED after $((SECONDS - start)) s"
  fi
}

# macro timing views that the sign-off configuration names
step views make macro-views

# reference model and the chain diagnosis
step model python3 -m pytest -q tests/test_model.py tests/scan/test_chain_diagnose.py

# the derivatives' configurations read
step config_sq signoff validate signoff/biskra_cpe_sq.toml
step config_dense signoff validate signoff/biskra_cpe_dense.toml

# testbench, coverage and mutants on the RTL
step function signoff run "$config" --only lock,design,bench,mutants,coverage --out build/signoff/ci

# the mutants of the CREDIT_ERROR clear against the testbench
step credit_clear_mutants tests/credit_clear/mutants/run.sh

# directed cases that kill the mutants the testbench leaves alive
step survivor_4 python3 tests/survivors/kill.py 4 --out build/survivors
step survivor_24 python3 tests/survivors/kill.py 24 --out build/survivors

# directed cases of the room flags and the queue count, each also run on
# copies of the RTL with the earlier text or a broken room check, where it
# must fail
step directed python3 tests/directed/run.py --out build/directed

# the power table and the clock tree table on tables that they must refuse
step power_report_fault make power-report-fault
step clock_tree_fault make clock-tree-fault

# four-state reset simulation of the RTL
step reset_x tools/reset_x.sh --seed 1
step reset_x_random tools/reset_x.sh --inputs random --seed 2

# synthesis and placement of the three layouts, with the stages' own
# checks, the derivatives side by side
both_derivatives() {
  local target=$1
  make VARIANT=sq "$target" > build/${target}_sq.log 2>&1 &
  local first=$!
  make VARIANT=dense "$target" > build/${target}_dense.log 2>&1 &
  local second=$!
  local status=0
  wait $first || status=1
  wait $second || status=1
  tail -n 5 build/${target}_sq.log build/${target}_dense.log
  return $status
}
step placement make place
step placement_derivatives both_derivatives place

# equivalence of the placed netlist and the RTL
step equivalence make equivalence

# constraints and taps of each placed layout in every mode and corner, the
# three side by side
early_all() {
  make early > build/early.log 2>&1 &
  local first=$!
  local status=0
  both_derivatives early || status=1
  wait $first || status=1
  tail -n 5 build/early.log
  return $status
}
step early early_all

# floorplan and scan targets of each placed layout; the derivatives' pins are
# also held to release 2.1's order
step floorplan python3 scripts/check_floorplan.py build/layout/place.def
step floorplan_sq python3 scripts/check_floorplan.py --layout biskra_cpe_sq --pin-order doc/sq/pin_order.csv \
  --reference-order doc/pin_order.csv build/sq/layout/place.def
step floorplan_dense python3 scripts/check_floorplan.py --layout biskra_cpe_dense --pin-order doc/dense/pin_order.csv \
  --reference-order doc/pin_order.csv build/dense/layout/place.def

if [ $failed -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
