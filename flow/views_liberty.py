"""Checks a timing model from write_timing_model against the block's ports and writes the hand-off Liberty."""
import os
import re
import sys

raw_file, ports_file, out_file, corner = sys.argv[1:5]
top = os.environ["TOP"]
run = os.environ["VIEWS_RUN"]
failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


# Ports and the arcs that their paths call for
ports = {}
die = None
for line in open(ports_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "die":
        die = (float(words[1]), float(words[2]))
    else:
        ports[words[0]] = {"direction": words[1], "expected": set(words[2:])}
check(die is not None and len(ports) > 0, f"{len(ports)} ports and the die listed in {os.path.basename(ports_file)}")

# Groups of the model, one statement a line as write_timing_model writes them
lines = open(raw_file).read().splitlines()
stack = []
pins = {}
area_line = None
voltage_line = None
for number, line in enumerate(lines):
    text = line.strip()
    if text.endswith("{"):
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if not group:
            check(False, f"line {number + 1} of the model is parsed: {text}")
            continue
        stack.append((group[1], group[2], number))
        if group[1] == "pin":
            pins[group[2]] = {"start": number, "attributes": {}, "lines": {}, "arcs": []}
        elif group[1] == "timing" and stack[-2][0] == "pin":
            pins[stack[-2][1]]["arcs"].append({})
    elif text == "}":
        if not stack:
            check(False, f"line {number + 1} of the model closes a group")
            continue
        kind, name, start = stack.pop()
        if kind == "pin":
            pins[name]["end"] = number
    elif (attribute := re.match(r"(\w+)\s*:\s*(.*?)\s*;?$", text)) and stack:
        kind, name = stack[-1][:2]
        if kind == "pin":
            pins[name]["attributes"][attribute[1]] = attribute[2].strip('"')
            pins[name]["lines"][attribute[1]] = number
        elif kind == "timing" and stack[-2][0] == "pin":
            pins[stack[-2][1]]["arcs"][-1][attribute[1]] = attribute[2].strip('"')
        elif kind == "cell" and attribute[1] == "area":
            area_line = number
        elif kind == "library" and attribute[1] == "nom_voltage":
            voltage_line = number
    elif text and not re.match(r"\w+\s*\(.*\)\s*;?$", text):
        check(False, f"line {number + 1} of the model is parsed: {text}")
check(not stack, "every group of the model is closed")

# Pins and their arcs
clocks = {name for name, port in ports.items() if "clock" in port["expected"]}
related = {}
for name, pin in pins.items():
    for arc in pin["arcs"]:
        related.setdefault(arc.get("related_pin"), []).append((name, arc.get("timing_type", "combinational")))
missing = {"pin": [], "capacitance": [], "setup": [], "hold": [], "clock-to-output": [], "input-to-output": []}
without = []
for name, port in sorted(ports.items()):
    if port["direction"] in ("power", "ground"):
        continue
    pin = pins.get(name)
    if pin is None:
        missing["pin"].append(name)
        continue
    if "capacitance" not in pin["attributes"]:
        missing["capacitance"].append(name)
    kinds = {arc.get("timing_type", "combinational") for arc in pin["arcs"] if arc.get("related_pin") in clocks}
    if "checked" in port["expected"]:
        if not kinds & {"setup_rising", "setup_falling"}:
            missing["setup"].append(name)
        if not kinds & {"hold_rising", "hold_falling"}:
            missing["hold"].append(name)
    if "clocked" in port["expected"] and not kinds & {"rising_edge", "falling_edge"}:
        missing["clock-to-output"].append(name)
    if "through" in port["expected"]:
        arcs = related.get(name, []) if port["direction"] == "input" else \
            [(name, arc.get("timing_type", "combinational")) for arc in pin["arcs"] if arc.get("related_pin") in ports]
        if not [kind for _, kind in arcs if kind == "combinational"]:
            missing["input-to-output"].append(name)
    if not port["expected"]:
        without.append(name)
for what, names in missing.items():
    check(not names, f"every port has its {what}{' arcs' if what not in ('pin', 'capacitance') else ''}"
                     + (f" ({len(names)} without: {', '.join(names[:8])})" if names else ""))
print(f"INFO {len(without)} ports reach no register or port and need no arc: {', '.join(without)}")

# Fixes as (line, lines replaced, new lines), made from the end of the file so that line numbers hold
edits = []
fixes = []

# The clock ports are marked as clocks
for name in sorted(clocks):
    if name in pins and pins[name]["attributes"].get("clock") != "true":
        edits.append((pins[name]["lines"].get("direction", pins[name]["start"]) + 1, 0, ["      clock : true;"]))
        fixes.append(f"clock : true on {name}")

# The parent places the block by its outline, so the area is the die's. The model gives the
# netlist's cell area.
check(area_line is not None and die is not None, "the model has a cell area to replace")
if area_line is not None and die is not None:
    edits.append((area_line, 1, [f"    area : {die[0] * die[1]:.3f};"]))
    fixes.append(f"area {die[0] * die[1]:.3f} um2")

# Supplies become pg_pin groups on the library's voltages, as in the kit's Liberty
supplies = {name: port["direction"] for name, port in ports.items() if port["direction"] in ("power", "ground")}
check(voltage_line is not None, "the model has a nominal voltage for the supplies")
if voltage_line is not None and area_line is not None:
    voltage = re.search(r":\s*([\d.]+)", lines[voltage_line])[1]
    edits.append((voltage_line + 1, 0, [f"  voltage_map ({name}, {voltage if kind == 'power' else 0});"
                                        for name, kind in sorted(supplies.items())]))
    groups = []
    for name, kind in sorted(supplies.items()):
        groups += [f'    pg_pin("{name}") {{', f'      voltage_name : "{name}";',
                   f"      pg_type : primary_{'power' if kind == 'power' else 'ground'};", "    }"]
        if name in pins:
            edits.append((pins[name]["start"], pins[name]["end"] - pins[name]["start"] + 1, []))
    edits.append((area_line + 1, 0, groups))
    fixes.append(f"pg_pin {' and '.join(sorted(supplies))}")
for line, count, new in sorted(edits, key=lambda edit: -edit[0]):
    lines[line:line + count] = new
print(f"FIXED {', '.join(fixes)}")

if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
with open(out_file, "w") as lib:
    lib.write(f"/* {top} timing model at {corner.upper()}, written by flow/views_model.tcl and flow/views_liberty.py for run {run} */\n")
    lib.write("\n".join(lines) + "\n")
