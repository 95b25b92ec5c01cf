"""Shifts the timing model's port arcs to the flat block's sign-off slack, or checks that the two agree."""
import math
import os
import re
import sys

action, nominal_file, ports_file, folder, corner, side, out_file = sys.argv[1:8]
top = os.environ["TOP"]
run = os.environ["VIEWS_RUN"]
modes = os.environ["VIEWS_MODES"].split()
tolerance = float(os.environ["VIEWS_SLACK_TOLERANCE_PS"])
failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


if action not in ("shift", "check") or side not in ("setup", "hold"):
    check(False, f"action {action} and output check {side} are known")
    sys.exit(1)

# Ports and the arcs that their paths call for
ports = {}
for line in open(ports_file):
    words = line.split()
    if words and words[0] != "die":
        ports[words[0]] = (words[1], set(words[2:]))


def read_slacks(name):
    figures = {}
    for line in open(os.path.join(folder, name)):
        words = line.split()
        try:
            figures[words[0]] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            check(False, f"line of {name} is parsed: {line.strip()}")
    return figures


# Flat block with the project's SDC, and the model in its parent with the hand-off SDC
slacks = {mode: (read_slacks(f"slack_{mode}_{corner}_project.txt"), read_slacks(f"slack_{mode}_{corner}_model.txt"))
          for mode in modes}

# Arcs of each port, the slack column that each follows and the sign of its shift. A setup or hold
# constraint moves by exactly what the model reads too much slack. An output has one clock-to-output
# arc for both checks, because OpenSTA keeps only the first of two arcs between the same pins, so it
# follows the check that this corner signs off. Its delay grows by the excess for setup and shrinks by
# it for hold, and the parent derates that shift again, which views.mk leaves to a second pass.
arcs = []
for name, (direction, expected) in sorted(ports.items()):
    if direction == "input" and "checked" in expected:
        arcs += [(name, "setup", 0, 1), (name, "hold", 1, 1)]
    elif direction == "output" and "clocked" in expected:
        arcs.append((name, "output", 0, 1) if side == "setup" else (name, "output", 1, -1))


# Model's slack less the flat block's, by mode, where either times the port
def differences(name, column):
    found = {}
    for mode in modes:
        project, model = slacks[mode][0].get(name), slacks[mode][1].get(name)
        if project is None or model is None:
            check(False, f"{name} has a {mode} slack from the flat block and from the model")
            continue
        if math.isinf(project[column]) and math.isinf(model[column]):
            continue
        if math.isinf(project[column]) or math.isinf(model[column]):
            check(False, f"{name} is timed in {mode} by both the flat block ({project[column]}) and the model ({model[column]})")
            continue
        found[mode] = model[column] - project[column]
    return found


table_file = os.path.join(folder, f"shift_{corner}.txt")
shifts = {}
for line in open(table_file):
    words = line.split()
    if len(words) != 3:
        check(False, f"line of {os.path.basename(table_file)} is parsed: {line.strip()}")
        continue
    shifts[(words[0], words[1])] = float(words[2])

untimed = []
apart = []
largest = (0.0, "")
for name, kind, column, sign in arcs:
    found = differences(name, column)
    if not found:
        untimed.append(name)
        continue

    # The first mode that times the port sets the shift. The others must agree with it after the shifts.
    if action == "shift":
        shifts[(name, kind)] = shifts.get((name, kind), 0.0) + sign * next(iter(found.values()))
    for mode, difference in found.items():
        if abs(difference) > abs(largest[0]):
            largest = (difference, f"{name} {kind} in {mode}")
        if abs(difference) > tolerance:
            apart.append(f"{name} {kind} {difference:+.3f} ps in {mode}")
if untimed:
    print(f"INFO {len(untimed)} ports with arcs are timed in no mode and keep them nominal: {', '.join(untimed[:8])}")
print(f"INFO largest difference from the flat block {largest[0]:+.3f} ps ({largest[1]})")

# Outputs on the check that their one arc does not follow
other = []
for name, kind, column, sign in arcs:
    if kind == "output":
        other += [(difference, name) for difference in differences(name, 1 - column).values()]
other_check = "hold" if side == "setup" else "setup"
other_note = ""
if other:
    low, high = min(other), max(other)
    other_note = (f"The outputs' {other_check} slack then reads {low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps "
                  f"({high[1]}) against the flat block's.")
    print(f"INFO {other_note}")

if action == "check":
    check(not apart, f"{corner.upper()} model: every port's arc slack within {tolerance} ps of the flat block's in "
          f"{' and '.join(modes)}" + (f"; {len(apart)} apart: {', '.join(apart[:5])}" if apart else ""))

# Model with the shifts, from the one that views_liberty.py finished
lines = open(nominal_file).read().splitlines()
check(bool(lines) and lines[0].startswith("/*") and lines[0].endswith("*/"), "the finished model begins with its header line")
stack = []
timing_type = {}
shifted = {}
comment_line = None
for number, line in enumerate(lines):
    text = line.strip()
    if text.endswith("{"):
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        stack.append((group[1], group[2]) if group else ("", ""))
        if group and group[1] == "timing":
            timing_type = {}
    elif text == "}":
        if stack:
            stack.pop()
    elif (attribute := re.match(r"(\w+)\s*:\s*(.*?)\s*;$", text)) and stack:
        if stack[-1][0] == "timing":
            timing_type[attribute[1]] = attribute[2]
        elif stack[-1][0] == "library" and attribute[1] == "comment":
            comment_line = number
    elif text.startswith("values(") and len(stack) >= 3 and stack[-2][0] == "timing" and stack[-3][0] == "pin":
        pin, table = stack[-3][1], stack[-1][0]
        arc_type = timing_type.get("timing_type", "combinational")
        kind = None
        if table in ("rise_constraint", "fall_constraint"):
            kind = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold",
                    "hold_falling": "hold"}.get(arc_type)
        elif table in ("cell_rise", "cell_fall") and arc_type in ("rising_edge", "falling_edge"):
            kind = "output"
        if kind is None or (pin, kind) not in shifts:
            continue
        values = re.fullmatch(r'(\s*values\(")([-\d.eE,\s]+)("\);)', line)
        if not values:
            check(False, f"line {number + 1} of the model has one row of values: {text}")
            continue
        shift = shifts[(pin, kind)]
        row = ",".join(f"{float(value) + shift:.5f}" for value in values[2].split(","))
        lines[number] = values[1] + re.sub(r"(?<![\d.])-0\.00000", "0.00000", row) + values[3]
        shifted[(pin, kind)] = shifted.get((pin, kind), 0) + 1
missing = sorted(key for key in shifts if key not in shifted)
check(not missing, f"every shift found its tables ({len(shifted)} arcs)"
      + (f"; {len(missing)} without: {', '.join(f'{name} {kind}' for name, kind in missing[:5])}" if missing else ""))
check(comment_line is not None, "the model has a library comment to fill")
if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)


def spread(kind, ports):
    values = sorted((value, name) for (name, which), value in shifts.items() if which == kind)
    if not values:
        return "none shifted"
    return (f"{len(values)} {ports} shifted by {values[0][0]:+.1f} ps ({values[0][1]}) to {values[-1][0]:+.1f} ps "
            f"({values[-1][1]})")


# The correction, stated in the header and in the library's comment
header = [
    f"/* {top} timing model at {corner.upper()}, written by flow/views_model.tcl, flow/views_liberty.py and "
    f"flow/views_shift.py for run {run}",
    "",
    "   write_timing_model sets the SDC's timing derates aside while it builds a model, so the arcs that it writes are",
    "   nominal. Every port's arcs here have been shifted by the difference between the flat block's slack at that port,",
    "   timed on the final layout with the project's SDC and its derates, and this model's slack in a parent timed with",
    "   the hand-off SDC of the same corner, with its budgets, drivers and loads. The inputs' setup and hold constraints",
    f"   each follow their own check. An output has one clock-to-output arc, which follows the {side} check here.",
    f"   {other_note}".rstrip(),
    "   The hand-off SDC derates these delays once more in the parent, as it did when the shifts were found.",
    "",
    f"   Setup constraints: {spread('setup', 'inputs')}",
    f"   Hold constraints: {spread('hold', 'inputs')}",
    f"   Clock-to-output delays: {spread('output', 'outputs')}",
    "*/",
]
lines[comment_line] = (f'  comment : "Port arcs shifted to the flat block\'s {corner.upper()} slack at the hand-off '
                       f'budgets, clock-to-output for {side}";')
if action == "shift":
    with open(table_file, "w") as table:
        table.write("".join(f"{name} {kind} {value:.5f}\n" for (name, kind), value in sorted(shifts.items())))
with open(out_file, "w") as lib:
    lib.write("\n".join(header + lines[1:]) + "\n")
print(f"PASS {os.path.basename(out_file)} written with {len(shifted)} arcs shifted")
