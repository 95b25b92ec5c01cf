#!/usr/bin/env bash
# Gradient lane unit test (Verilator) against the model's vectors
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/grad_lane}
vectors=${VECTORS:-$root/tests/cases/grad_vectors_packed.hex}
cell_model=${KIT_CELLS:-$root/tests/unit/kit_cells.sv}

if [[ ! -f $vectors ]]; then
  echo "missing $vectors"
  echo "0 passed, 1 failed"
  exit 1
fi
if [[ ! -f $cell_model ]]; then
  echo "missing $cell_model (KIT_CELLS, the simulation model of the kit clock gate)"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$build"
verilator --binary --timing -j 4 --top-module trs_grad_lane_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" -o trs_grad_lane_tb \
  "$root/rtl/trs_pkg.sv" "$root/rtl/trs_clock_gate.sv" "$root/rtl/trs_recip_rom.sv" \
  "$root"/rtl/trs_fp_*.sv "$root"/rtl/trs_grad_*.sv "$cell_model" \
  "$root/tests/unit/trs_grad_lane_tb.sv" > "$build/build.log"

# Back-to-back lanes with random stalls, then with bubbles as well
status=0
for run in "stall=30 bubble=0 seed=1" "stall=50 bubble=25 seed=2"; do
  args=()
  for setting in $run; do
    args+=("+$setting")
  done
  log=$build/${run// /_}.log
  "$build/obj/trs_grad_lane_tb" +verilator+quiet "+vectors=$vectors" "${args[@]}" | tee "$log"
  # Verilator adds its own lines, starting with a dash, after the testbench's last line
  summary=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ ! $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]] || (( BASH_REMATCH[1] == 0 || BASH_REMATCH[2] != 0 )); then
    status=1
  fi
done
exit $status
