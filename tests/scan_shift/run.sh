#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist (Icarus Verilog)
set -uo pipefail

if (( $# != 3 )); then
  echo "usage: run.sh NETLIST CHAINS BUILD_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi
netlist=$1
chains=$2
build=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
top=${TOP:-todorokite_trs}
platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
mkdir -p "$build"

for file in "$netlist" "$chains"; do
  if [[ ! -s $file ]]; then
    echo "FAIL $file is missing or empty"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Slow-corner Liberty of every flavour in the kit unless the flow gives its own
if [[ -n ${SCAN_LIBS:-} ]]; then
  read -ra libraries <<< "$SCAN_LIBS"
else
  libraries=("$platform"/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*)
fi
if [[ ! -e ${libraries[0]} ]]; then
  echo "FAIL no Liberty found under $platform"
  echo "0 passed, 1 failed"
  exit 1
fi

version=$(iverilog -V 2>/dev/null | head -n 1)
echo "${version:-iverilog not found}"
if ! [[ $version =~ version\ ([0-9]+) ]] || (( BASH_REMATCH[1] < 13 )); then
  echo "Icarus Verilog 13 or later is needed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Testbench instance, cell models and build
if ! width=$(python3 "$here/dut_instance.py" "$netlist" "$top" "$build/dut_instance.svh"); then
  echo "$width"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! python3 "$here/cell_models.py" "$netlist" "$build/cells.v" --liberty "${libraries[@]}" \
    --models "$root"/sim/fakeregfile_*.sv; then
  echo "0 passed, 1 failed"
  exit 1
fi
if ! iverilog -g2012 -o "$build/scan_shift_tb.vvp" -s scan_shift_tb -I "$build" -P "scan_shift_tb.SCAN_WIDTH=$width" \
    "$build/cells.v" "$netlist" "$root"/sim/fakeregfile_*.sv "$here/scan_shift_tb.sv" > "$build/build.log" 2>&1; then
  grep -v -e 'warning:' -e 'timescale' "$build/build.log" | tail -n 20
  echo "0 passed, 1 failed"
  exit 1
fi

# A run that stops early leaves no summary
start=$SECONDS
timeout 1800 vvp -n "$build/scan_shift_tb.vvp" "+chains=$chains" > "$build/sim.log" 2>&1
status=$?
echo "simulation took $((SECONDS - start)) s"
grep -E '^(PASS|FAIL|shifted)' "$build/sim.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
if (( status != 0 )) || ! [[ $summary =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
  tail -n 5 "$build/sim.log"
  echo "simulation ended with status $status and without a summary"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
(( BASH_REMATCH[1] > 0 && BASH_REMATCH[2] == 0 ))
