#!/usr/bin/env bash
# CI steps, each run to the end so that every failure shows in one pass
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${NUM_THREADS:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: PASS"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# Model and documents
step model python3 -m pytest -q -p no:cacheprovider model/test_model.py
step documents bash -c 'for file in doc/*.rst; do python3 -m docutils --halt=2 --report=2 "$file" /dev/null || exit 1; done'

# Unit testbenches
for unit in grad_lane forward return control; do
  step "unit $unit" env BUILD_DIR="$build/unit/$unit" bash "tests/unit/run_$unit.sh"
done

# Mutant 28 of the gradient width sum, proved equivalent at the lane's width, and mutant 105 of the
# counter crossing, proved to change no output while the clocks are as specified
step "formal width sum" env BUILD_DIR="$build/formal/width_sum" bash tests/formal/run_width_sum.sh
step "formal counter select" env BUILD_DIR="$build/formal/counter_select" bash tests/formal/run_counter_select.sh

# Sign-off tool: lock, design description, testbench, coverage and mutants
step "signoff bench" signoff run signoff/todorokite_trs.toml --only lock,design,bench,coverage,mutants \
  -j "$threads" --out "$build/signoff/ci"

# Release 1.1: the patched RTL and bench, with the bench and coverage of its own sign-off. Its mutants
# take another ten minutes, so they run in make signoff only.
step "release 1.1 sources" make BUILD="$build" eco-sources
step "signoff bench, release 1.1" signoff run signoff/todorokite_trs_eco.toml --only design,bench,coverage \
  -j "$threads" --out "$build/signoff/ci.release_1_1"

# Release 1.2: the 1.20 GHz grade's lock and design description. Its bench is release 1.1's, so
# nothing else of it is new here.
step "release 1.2 sources" make BUILD="$build" grade-sources
step "signoff design, release 1.2" signoff run signoff/todorokite_trs_1200.toml --only lock,design \
  -j "$threads" --out "$build/signoff/ci.release_1_2"
step "drop-in check rejects faults" make BUILD="$build" check-dropin-test
step "signoff design, release 1.2 at 1.10 GHz" signoff run signoff/todorokite_trs_1200_sheet.toml --only lock,design \
  -j "$threads" --out "$build/signoff/ci.release_1_2_sheet"

# make -j2 signoff runs release 1.0's and 1.1's sign-off beside the grade's flow, each to its end
step "signoff branches" env BUILD_DIR="$build/signoff_branches" bash tests/signoff_branches/run.sh

# Flow through global placement, then constraints, taps and floorplan targets on that database
step "flow to global placement" make BUILD="$build" NUM_THREADS="$threads" ci-flow
step "signoff early" signoff run signoff/todorokite_trs.toml --early "$build/ci_flow/todorokite_trs.odb" \
  -j "$threads" --out "$build/signoff/ci.early"
step "floorplan targets" env STAGE_DIR="$build/ci_flow" openroad -python -exit scripts/check_floorplan.py \
  "$build/ci_flow/todorokite_trs.odb"
step "floorplan check rejects grown area" make BUILD="$build" check-utilization-test

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
