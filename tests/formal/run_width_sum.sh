#!/usr/bin/env bash
# Formal check of the gradient width sum against two of its surviving mutants (Yosys sat)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/formal/width_sum}
top=trs_grad_width_sum_formal

if ! command -v yosys > /dev/null; then
  echo "FAIL setup: yosys not found"
  exit 1
fi
mkdir -p "$build" || { echo "FAIL setup: cannot create $build"; exit 1; }

# Mutant adders, written from the real source on every run: count2[7] stuck at 0 (mutant 28 of the
# default draw), and count4[2][0] stuck at 1 where count8[1] selects it (17 of the --seed 2 draw)
stuck=$build/trs_grad_width_sum_stuck.sv
sed -e 's/^module trs_grad_width_sum (/module trs_grad_width_sum_stuck (/' \
  -e '/^      count2\[field\] = ~padded\[2\*field+1\];$/{n;s/^    end$/    end\n    count2[7] = 1'\''b0;/}' \
  "$root/rtl/trs_grad_width_sum.sv" > "$stuck"
if [[ $(grep -c '^module trs_grad_width_sum_stuck (' "$stuck") != 1 || $(grep -c "^    count2\[7\] = 1'b0;$" "$stuck") != 1 ]]; then
  echo "FAIL setup: the count2 loop of rtl/trs_grad_width_sum.sv no longer matches, mutant not written"
  exit 1
fi

stuck_count4=$build/trs_grad_width_sum_stuck_count4.sv
sed -e 's/^module trs_grad_width_sum (/module trs_grad_width_sum_stuck (/' \
  -e '/^      count8\[field\] = valid4\[2\*field+1\] ? {1.b0, count4\[2\*field+1\]} : {1.b1, count4\[2\*field\]};$/{n;s/^    end$/    end\n    count8[1] = valid4[3] ? {1'\''b0, count4[3]} : {1'\''b1, count4[2][1], 1'\''b1};/}' \
  "$root/rtl/trs_grad_width_sum.sv" > "$stuck_count4"
if [[ $(grep -c '^module trs_grad_width_sum_stuck (' "$stuck_count4") != 1 || $(grep -c "^    count8\[1\] = valid4\[3\] ? " "$stuck_count4") != 1 ]]; then
  echo "FAIL setup: the count8 loop of rtl/trs_grad_width_sum.sv no longer matches, mutant not written"
  exit 1
fi

common=("$root/rtl/trs_grad_cone.sv" "$root/rtl/trs_grad_width_align.sv" "$root/rtl/trs_grad_width_sum.sv"
  "$root/rtl/trs_grad_width_round.sv" "$root/tests/formal/$top.sv")
shown=t,spread,width,operand_significand,operand_window,operand_subtract,sum,stuck_reach,stuck_used,zeros_differ,width_differ

passed=0
failed=0

# One SAT run. expect is "proof" or "counterexample", and a counterexample must set every
# signal listed in "needs" to the value given.
check() {
  local name=$1 expect=$2 defines=$3 proof=$4 needs=$5
  local log=$build/${name// /_}.log
  local mutant=$stuck
  [[ $defines == *COUNT4_MUTANT* ]] && mutant=$stuck_count4

  rm -f "$log"
  timeout 300 yosys -q -l "$log" -p "read_slang $defines ${common[*]} $mutant --top $top
    hierarchy -check -top $top
    proc
    flatten
    check -assert
    select -assert-none t:\$*ff t:\$*dff* t:\$*latch* t:\$mem*
    opt -fast
    sat $proof -verify -show $shown" > /dev/null 2>&1
  local status=$?

  local outcome=error
  if (( status == 0 )) && grep -qs 'SAT proof finished - no model found: SUCCESS!' "$log"; then
    outcome=proof
  elif (( status != 0 )) && grep -qs 'SAT proof finished - model found: FAIL!' "$log" \
    && grep -qs 'ERROR: Called with -verify and proof did fail!' "$log"; then
    outcome=counterexample
  fi

  # Model values, hexadecimal
  local values=""
  if [[ $outcome == counterexample ]]; then
    values=$(awk '$1 ~ /^\\/ && NF == 4 { sub(/^\\/, "", $1); printf "%s=%s ", $1, $3 }' "$log")
    values=${values% }
  fi

  local verdict=FAIL reason
  if (( status == 124 )); then
    reason="yosys timed out, see $log"
  elif [[ $outcome == error ]]; then
    reason="yosys gave no result (exit $status), see $log"
  elif [[ $outcome != "$expect" ]]; then
    reason="expected a $expect, got a $outcome${values:+ ($values)}, see $log"
  else
    verdict=PASS
    reason=$([[ $outcome == proof ]] && echo "proof holds" || echo "counterexample as expected ($values)")
    for need in $needs; do
      if [[ " $values " != *" $need "* ]]; then
        verdict=FAIL
        reason="counterexample lacks $need ($values), see $log"
      fi
    done
  fi

  echo "$verdict $name: $reason"
  if [[ $verdict == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Every lane record: count2[7] never decides a width
check "count2 lane" proof "" "-prove stuck_used 0 -prove width_differ 0" ""

# Adder operands left free, so the same proof must fail on the stuck case
check "count2 free operands" counterexample "-D FREE_OPERANDS" "-prove stuck_used 0 -prove width_differ 0" "stuck_used=1"

# The stuck bit does change leading_zeros in the lane, but only on a carry out
check "count2 carry out" counterexample "" "-prove zeros_differ 0" "stuck_reach=1 stuck_used=0"

# The same three for count4[2][0]. Both adder operands carry at most 16 significant bits, so no lane
# record cancels down to sum[6] or sum[4] without a carry out.
check "count4 lane" proof "-D COUNT4_MUTANT" "-prove stuck_used 0 -prove width_differ 0" ""
check "count4 free operands" counterexample "-D COUNT4_MUTANT -D FREE_OPERANDS" "-prove stuck_used 0 -prove width_differ 0" "stuck_used=1"
check "count4 carry out" counterexample "-D COUNT4_MUTANT" "-prove zeros_differ 0" "stuck_reach=1 stuck_used=0"

echo "$passed passed, $failed failed"
(( failed == 0 ))
