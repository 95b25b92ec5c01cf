#!/usr/bin/env bash
# Control subsystem unit test (Verilator), several seeds for different clock phases
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/unit/control}
seeds=${SEEDS:-1 2 3 4 5 6}

mkdir -p "$build"
if ! verilator --binary --timing --timescale 1ps/1ps --output-split-cfuncs 0 -j 4 --top-module trs_control_tb -Wall -Wno-fatal \
    --Mdir "$build/obj" -o trs_control_tb \
    "$rtl/trs_sync.sv" "$rtl/trs_rst_tree.sv" "$rtl/trs_counters.sv" "$rtl/trs_ahb_regs.sv" \
    "$rtl/trs_cdc_config.sv" "$rtl/trs_cdc_counter.sv" \
    "$root/tests/unit/trs_control_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

total_passed=0
total_failed=0
for seed in $seeds; do
  log=$build/seed_$seed.log
  "$build/obj/trs_control_tb" +verilator+quiet "+seed=$seed" > "$log" 2>&1
  grep -v '^- ' "$log"
  # Verilator adds its own lines, starting with a dash, after the testbench's last line
  summary=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    total_passed=$((total_passed + BASH_REMATCH[1]))
    total_failed=$((total_failed + BASH_REMATCH[2]))
  else
    echo "seed $seed ended without a summary"
    total_failed=$((total_failed + 1))
  fi
done

echo "$total_passed passed, $total_failed failed"
(( total_passed > 0 && total_failed == 0 ))
