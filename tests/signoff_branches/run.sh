#!/usr/bin/env bash
# make -j2 signoff's branches: the rules from SIGNOFF_STATUS to the end of the signoff recipe in
# flow/grade.mk, run as they stand in a scratch makefile whose release sign-off and grade flow are
# stubs that pass or fail on demand. Each branch must run to its end whatever the other does, the
# grade's sign-off must run only after its flow has finished, and any failure must fail the run.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${BUILD_DIR:-build/signoff_branches}
rm -rf "$work"
mkdir -p "$work"

grade_mk=${GRADE_MK:-flow/grade.mk}
rules=$(sed -n '/^SIGNOFF_STATUS :=/,/^\texit \$\$status$/p' "$grade_mk")
if ! grep -q '^signoff:' <<< "$rules" || ! grep -q 'exit \$\$status' <<< "$rules"; then
  echo "FAIL the signoff rules were not found in $grade_mk"
  exit 1
fi

cat > "$work/Makefile" <<'MAKE'
SHELL := /bin/bash
BUILD := b
ECO := $(BUILD)/release_1_1
GRADE := $(BUILD)/release_1_2
RELEASE_FAILS ?= 0
GRADE_FAILS ?= 0
$(ECO)/design.json:
	@mkdir -p $(@D) && touch $@
$(GRADE)/design.json: $(ECO)/design.json
	@mkdir -p $(@D) && touch $@
signoff-release:
	@echo "release start"; sleep 1; echo "release end"; test $(RELEASE_FAILS) = 0
$(GRADE)/views/report.txt:
	@echo "grade flow start"; sleep 2; echo "grade flow end"; test $(GRADE_FAILS) = 0
grade-signoff:
	@echo "grade sign-off ran"
MAKE
printf '%s\n' "$rules" >> "$work/Makefile"

failed=0
# case: release fails, grade fails, expected exit, lines that must appear in this order, lines that must not
check() {
  local name=$1 release=$2 grade=$3 want_rc=$4 order=$5 absent=$6
  rm -rf "$work/b"
  local out
  out=$(make -C "$work" --no-print-directory -j2 signoff RELEASE_FAILS="$release" GRADE_FAILS="$grade" 2>&1)
  local rc=$?
  local ok=1
  if [[ $rc -ne $want_rc ]]; then ok=0; fi
  local at=0 line n
  while IFS= read -r line; do
    [[ -z $line ]] && continue
    n=$(grep -nF -- "$line" <<< "$out" | head -1 | cut -d: -f1)
    if [[ -z $n || $n -le $at ]]; then ok=0; break; fi
    at=$n
  done <<< "$order"
  while IFS= read -r line; do
    [[ -z $line ]] && continue
    if grep -qF -- "$line" <<< "$out"; then ok=0; fi
  done <<< "$absent"
  # The two branches run side by side: both start before either ends
  local starts ends
  starts=$(grep -n -m2 -E '^(release|grade flow) start$' <<< "$out" | tail -1 | cut -d: -f1)
  ends=$(grep -n -m1 -E '^(release|grade flow) end$' <<< "$out" | cut -d: -f1)
  if [[ -z $starts || -z $ends || $starts -ge $ends ]]; then ok=0; fi
  if [[ $ok -eq 1 ]]; then
    echo "PASS $name (exit $rc)"
  else
    echo "FAIL $name (exit $rc, expected $want_rc)"
    sed 's/^/  | /' <<< "$out"
    failed=1
  fi
}

check "both pass" 0 0 0 $'grade flow end\ngrade sign-off ran' $'FAIL'
check "release fails, grade signed off" 1 0 2 $'grade flow end\nFAIL signoff-release\ngrade sign-off ran' $'FAIL release 1.2'
check "grade flow fails, release runs to its end" 0 1 2 $'release end\nFAIL release 1.2 flow' $'grade sign-off ran\nFAIL signoff-release'
check "both fail" 1 1 2 $'release end\ngrade flow end\nFAIL signoff-release\nFAIL release 1.2 flow' $'grade sign-off ran'
exit $failed
