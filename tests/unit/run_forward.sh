#!/usr/bin/env bash
# Forward path unit test (Verilator) at 12, 13, 16 and 20 staging entries
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/forward}
cell_model=${KIT_CELLS:-$root/tests/unit/kit_cells.sv}

if [[ ! -f $cell_model ]]; then
  echo "missing $cell_model (KIT_CELLS, the simulation model of the kit clock gate)"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=("$root/rtl/trs_pkg.sv" "$root/rtl/trs_clock_gate.sv" "$cell_model"
  "$root/rtl/trs_intake.sv" "$root/rtl/trs_packer_bins.sv" "$root/rtl/trs_packer_entries.sv"
  "$root/rtl/trs_packer_tags.sv" "$root/rtl/trs_packer.sv" "$root/rtl/trs_stage_rf.sv"
  "$root/rtl/trs_msg_out.sv" "$root/tests/unit/trs_forward_tb.sv")

passed=0
failed=0
for entries in 12 13 16 20; do
  dir=$build/entries$entries
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -j 4 --top-module trs_forward_tb -Wno-fatal -Wno-lint -Wno-style \
      -GSTAGE_ENTRIES=$entries -GSEED=$entries --Mdir "$dir/obj" -o trs_forward_tb \
      "${sources[@]}" > "$dir/build.log" 2>&1; then
    tail -n 20 "$dir/build.log"
    echo "entries $entries: build failed"
    failed=$((failed + 1))
    continue
  fi

  # An assertion stops the run, which then counts as one failure
  "$dir/obj/trs_forward_tb" > "$dir/run.log" 2>&1
  status=$?
  grep -E "PASS|FAIL|ERROR|Assertion" "$dir/run.log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -n 1)
  if [[ $status -ne 0 || -z $summary ]]; then
    echo "entries $entries: run stopped early (status $status)"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(cut -d' ' -f1 <<< "$summary")))
  failed=$((failed + $(cut -d' ' -f3 <<< "$summary")))
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
