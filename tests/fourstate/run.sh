#!/usr/bin/env bash
# Four-state reset simulation of the RTL (Icarus Verilog)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/fourstate}
mkdir -p "$build"

# Sources in design.json order, from the RTL folder given
if ! sources=$(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(os.path.join(sys.argv[2], os.path.relpath(name, "rtl")) for name in design["files"]))
' "$root/design.json" "$rtl"); then
  echo "cannot read the file list of design.json"
  echo "0 passed, 1 failed"
  exit 1
fi
mapfile -t files <<< "$sources"
files+=("$root"/sim/fakeregfile_*.sv "$root/tests/unit/kit_cells.sv" "$root/tests/fourstate/reset_tb.sv")

# Icarus 12 rejects the part-select drive of the stage valids in trs_grad_lane
version=$(iverilog -V 2>/dev/null | head -n 1)
echo "${version:-iverilog not found}"
if ! [[ $version =~ version\ ([0-9]+) ]] || (( BASH_REMATCH[1] < 13 )); then
  echo "Icarus Verilog 13 or later is needed"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! iverilog -g2012 -o "$build/reset_tb.vvp" -s reset_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -v -e 'sorry: constant selects' -e 'warning:' "$build/build.log" | tail -n 20
  echo "0 passed, 1 failed"
  exit 1
fi

# A run that stops early leaves no summary
timeout 300 vvp -n "$build/reset_tb.vvp" > "$build/sim.log" 2>&1
status=$?
grep -E '^(FAIL|resets)' "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if (( status != 0 )) || ! grep -q '^resets acted' "$build/sim.log" || ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  tail -n 5 "$build/sim.log"
  echo "simulation ended with status $status and without a summary"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${BASH_REMATCH[1]}
failed=${BASH_REMATCH[2]}

# RTL assertions report through $error and do not stop the run. Before the resets act the
# assertions see X inputs and fire, so only those after the bench's marker line count.
early=$(sed '/^resets acted/q' "$build/sim.log" | grep -c '^ERROR')
late=$(sed '1,/^resets acted/d' "$build/sim.log" | grep '^ERROR')
if (( early > 0 )); then
  echo "$early assertion messages before the resets acted, not counted"
fi
if [[ -n $late ]]; then
  echo "$late" | head -n 5
  echo "$(echo "$late" | wc -l) RTL assertions failed after the resets acted"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
(( passed > 0 && failed == 0 ))
