#!/usr/bin/env bash
# Return and drain unit test under Verilator, with any arguments passed to the simulation (+seed=N)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/return}
kit_cells=${KIT_CELLS:-$root/tests/unit/kit_cells.sv}
mkdir -p "$build"

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 \
  --top-module trs_return_tb -Mdir "$build/obj" -o trs_return_tb \
  "$kit_cells" \
  "$root/rtl/trs_pkg.sv" \
  "$root/rtl/trs_clock_gate.sv" \
  "$root/sim/fakeregfile_64x64.sv" \
  "$root/sim/fakeregfile_128x64.sv" \
  "$root/rtl/trs_sram_64x64.sv" \
  "$root/rtl/trs_sram_128x64.sv" \
  "$root/rtl/trs_ret_scatter.sv" \
  "$root/rtl/trs_warp_track.sv" \
  "$root/rtl/trs_drain.sv" \
  "$here/trs_return_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/trs_return_tb" "$@" | tee "$build/sim.log"

# The run passes only with its summary line and no failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" || true)
if [ -z "$summary" ]; then
  echo "run_return: no summary line, the simulation stopped early" >&2
  exit 1
fi
if ! echo "$summary" | grep -q ' 0 failed$' || grep -q '%Error' "$build/sim.log"; then
  exit 1
fi
