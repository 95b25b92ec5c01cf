"""Holds the hand-off views of the macro to each other, to the final database and to the flat block's timing."""
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys

import klayout.db as kdb

failures = []
broken = []
passes = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    (passes if passed else failures).append(message)


def cannot(item, reason):
    print(f"FAIL {item}: cannot read or run ({reason})")
    failures.append(item)
    broken.append(item)


def setting(name):
    if name not in os.environ:
        print(f"FAIL flow setting {name} is not set; run this check through make")
        sys.exit(2)
    return os.environ[name]


if len(sys.argv) != 4:
    print("FAIL usage: check_views.py VIEWS_DIR FINAL_DATABASE WORK_DIR")
    sys.exit(2)
views_dir, database_path, work_dir = sys.argv[1:4]
top = setting("TOP")
slow_libs = setting("SLOW_LIBS").split()
fast_libs = setting("FAST_LIBS").split()
macro_libs = setting("MACRO_LIBS").split()
project_sdc = {"func": setting("SDC_FUNC"), "shift": setting("SDC_SHIFT")}
outline = [float(value) for value in setting("OUTLINE").split()[:2]]
layer_file = os.path.join(setting("PLATFORM_DIR"), "KLayout", "asap7.lyt")
workers = max(1, int(setting("NUM_THREADS")))
slack_tolerance = float(setting("CHECK_VIEWS_TOLERANCE_PS"))
sdc_tolerance = float(setting("CHECK_VIEWS_SDC_TOLERANCE_PS"))
session_limit = int(os.environ.get("CHECK_VIEWS_SESSION_LIMIT_S", "1800"))
os.makedirs(work_dir, exist_ok=True)


def view(suffix):
    return os.path.join(views_dir, top + suffix)


files = {
    "lef": view(".lef"), "gds": view(".gds"), "netlist": view(".v"), "pg_netlist": view(".pg.v"),
    "spef_max": view(".max.spef"), "spef_min": view(".min.spef"),
    "lib_ss": view("_ss.lib"), "lib_ff": view("_ff.lib"),
    "sdc_func_ss": view(".func.ss.sdc"), "sdc_func_ff": view(".func.ff.sdc"),
    "sdc_shift_ss": view(".shift.ss.sdc"), "sdc_shift_ff": view(".shift.ff.sdc"),
}
missing = [path for path in list(files.values()) + [database_path] + list(project_sdc.values()) + [layer_file]
           if not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"FAIL missing input {path}")
    print(f"FAIL views of {top}: {len(missing)} inputs missing, nothing checked")
    sys.exit(2)


def bus_of(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def um(value):
    return f"{value:.3f}"


# Final database: die and ports, read in OpenROAD's Python
DATABASE_SCRIPT = """
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
ports = {t.getName(): [t.getIoType(), t.getSigType()] for t in block.getBTerms()}
print("DATABASE " + json.dumps({"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu], "ports": ports}))
"""


def read_database(path):
    script = os.path.join(work_dir, "database.py")
    with open(script, "w") as file:
        file.write(DATABASE_SCRIPT)
    result = subprocess.run(["openroad", "-python", "-exit", script, path], capture_output=True, text=True,
                            timeout=session_limit)
    lines = [line for line in result.stdout.splitlines() if line.startswith("DATABASE ")]
    if result.returncode != 0 or len(lines) != 1:
        raise RuntimeError(f"openroad exited {result.returncode}: {(result.stderr or result.stdout).strip()[-300:]}")
    return json.loads(lines[0][len("DATABASE "):])


# LEF abstract: size and pins of the macro
def read_lef(path, name):
    with open(path) as file:
        tokens = re.sub(r"#[^\n]*", "", file.read()).split()
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(tokens):
            raise ValueError("LEF ends inside a statement")
        taken = tokens[position:position + count]
        position += count
        return taken

    def skip_statement():
        while take()[0] != ";":
            pass

    macro = None
    while position < len(tokens):
        word = take()[0]
        if word == "MACRO":
            (found,) = take()
            if found == name:
                macro = {"size": None, "foreign": None, "class": None, "pins": {}}
                break
    if macro is None:
        raise ValueError(f"no MACRO {name}")
    while True:
        word = take()[0]
        if word == "END":
            if take()[0] != name:
                raise ValueError("unbalanced END in the macro")
            return macro
        if word == "SIZE":
            width, by, height, end = take(4)
            if by != "BY" or end != ";":
                raise ValueError("malformed SIZE")
            macro["size"] = (float(width), float(height))
        elif word == "CLASS":
            macro["class"] = take()[0]
            skip_statement()
        elif word == "FOREIGN":
            macro["foreign"] = take()[0]
            skip_statement()
        elif word == "PIN":
            (pin,) = take()
            entry = {"direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
            while True:
                word = take()[0]
                if word == "END":
                    if take()[0] != pin:
                        raise ValueError(f"unbalanced END in pin {pin}")
                    break
                if word == "DIRECTION":
                    entry["direction"] = take()[0]
                    skip_statement()
                elif word == "USE":
                    entry["use"] = take()[0]
                    skip_statement()
                elif word == "PORT":
                    while True:
                        word = take()[0]
                        if word == "END":
                            break
                        if word == "LAYER":
                            layer = take()[0]
                            skip_statement()
                        elif word == "RECT":
                            values = []
                            while True:
                                (value,) = take()
                                if value == ";":
                                    break
                                values.append(value)
                            if values[0] == "MASK":
                                values = values[2:]
                            entry["shapes"].append((layer, tuple(float(value) for value in values)))
                        elif word != ";":
                            skip_statement()
                elif word != ";":
                    skip_statement()
            macro["pins"][pin] = entry
        elif word == "OBS":
            while take()[0] != "END":
                pass
        elif word != ";":
            skip_statement()


# Liberty: groups and attributes, enough for the cell's pins and buses
def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise ValueError("Liberty ends inside a group")
            name = tokens[position]
            position += 1
            if name == "}":
                return node
            following = tokens[position]
            if following == ":":
                position += 1
                values = []
                while tokens[position] != ";":
                    values.append(word(tokens[position]))
                    position += 1
                position += 1
                node["attributes"][name] = " ".join(values)
            elif following == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(word(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = group()
                    child["kind"] = name
                    child["arguments"] = arguments
                    node["groups"].append(child)
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ValueError(f"unexpected {following!r} after {name!r} at token {position}")

    if tokens[:2] != ["library", "("]:
        raise ValueError("no library group")
    position = tokens.index("{") + 1
    try:
        library = group()
    except IndexError:
        raise ValueError("the file ends inside a statement") from None
    if position != len(tokens):
        raise ValueError("text after the library group")
    return library


def liberty_ports(library, name):
    types = {}
    for node in library["groups"]:
        if node["kind"] == "type":
            attributes = node["attributes"]
            types[node["arguments"][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["arguments"] == [name]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {name}")
    bits, ranges, power = {}, {}, set()
    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            bits[node["arguments"][0]] = node["attributes"].get("direction")
        elif node["kind"] == "pg_pin":
            power.add(node["arguments"][0])
        elif node["kind"] == "bus":
            bus = node["arguments"][0]
            bus_type = node["attributes"].get("bus_type")
            if bus_type not in types:
                raise ValueError(f"bus {bus} has no type")
            ranges[bus] = types[bus_type]
            members = [child for child in node["groups"] if child["kind"] == "pin"]
            for child in members:
                bits[child["arguments"][0]] = child["attributes"].get("direction", node["attributes"].get("direction"))
            if not members:
                low, high = sorted(types[bus_type])
                for index in range(low, high + 1):
                    bits[f"{bus}[{index}]"] = node["attributes"].get("direction")
    return bits, ranges, power


# Verilog: the ports of one module
def verilog_ports(path, name):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {name}")
    listed = [port.strip() for port in match.group(1).split(",") if port.strip()]
    bits, ranges, order = {}, {}, []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(2), re.M):
        for port in (port.strip() for port in names.split(",")):
            order.append((direction, msb, lsb, port))
            if msb:
                ranges[port] = (int(msb), int(lsb))
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    bits[f"{port}[{index}]"] = direction
            else:
                bits[port] = direction
    declared = [entry[3] for entry in order]
    if sorted(declared) != sorted(listed):
        raise ValueError("the port list and the declarations differ")
    return bits, ranges, order


# GDS: top cell, extent and pin labels
def gds_labels(path, name):
    with open(layer_file) as file:
        mapping = re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", file.read())
    if not mapping:
        raise ValueError(f"no label layers in {layer_file}")
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != name:
        raise ValueError(f"top cells {[cell.name for cell in tops]}, not one named {name}")
    box = tops[0].bbox().to_dtype(layout.dbu)
    labels = {}
    for layer_name, number, datatype in mapping:
        index = layout.find_layer(int(number), int(datatype))
        if index is None:
            continue
        for shape in tops[0].shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((layer_name, text.x, text.y))
    return (box.left, box.bottom, box.right, box.top), labels


# Port comparison against the final database
def compare_ports(label, reference, supplies, bits, ranges, power, has_directions, supplies_expected=True):
    signal = {bit: direction for bit, direction in bits.items() if bit not in supplies}
    absent = sorted(set(reference) - set(signal))
    extra = sorted(set(signal) - set(reference))
    check(not absent and not extra,
          f"names {label}: {len(signal)} signal bits" + (", as the final database" if not absent and not extra else
          f"; missing {len(absent)} ({', '.join(absent[:4])}), extra {len(extra)} ({', '.join(extra[:4])})"))

    indices = {}
    for bit in reference:
        bus, index = bus_of(bit)
        if index is not None:
            indices.setdefault(bus, set()).add(index)
    wrong = []
    for bus, expected in sorted(indices.items()):
        found = {bus_of(bit)[1] for bit in signal if bus_of(bit)[0] == bus}
        if found != expected:
            wrong.append(f"{bus} has {len(found)} bits, not {len(expected)}")
        elif ranges is not None:
            declared = ranges.get(bus)
            if declared != (max(expected), min(expected)):
                wrong.append(f"{bus} declared {declared}, not [{max(expected)}:{min(expected)}]")
    scalars = [bit for bit in reference if bus_of(bit)[1] is None]
    if ranges is not None:
        wrong += [f"{bit} declared as a bus" for bit in scalars if bit in ranges]
    check(not wrong, f"widths {label}: {len(indices)} buses and {len(scalars)} single-bit ports"
          + (" as the final database" if not wrong else f"; {len(wrong)} differ: {'; '.join(wrong[:3])}"))

    if has_directions:
        words = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        turned = [f"{bit} {direction} against {reference[bit]}" for bit, direction in sorted(signal.items())
                  if bit in reference and words.get(str(direction).lower(), str(direction).upper()) != reference[bit]]
        check(not turned, f"directions {label}: " + ("every bit as the final database" if not turned else
              f"{len(turned)} differ: {'; '.join(turned[:3])}"))

    found = sorted(set(supplies) & (set(bits) | power))
    if supplies_expected:
        check(found == sorted(supplies), f"supplies {label}: {', '.join(found) or 'none'} of {', '.join(sorted(supplies))}")
    else:
        check(not found, f"supplies {label}: " + ("none, as a logical netlist should" if not found else
              f"{', '.join(found)} present in the netlist without supplies"))


try:
    database = read_database(database_path)
except (OSError, RuntimeError, ValueError, subprocess.TimeoutExpired) as error:
    cannot(f"database {database_path}", error)
    print(f"FAIL views of {top}: the final database cannot be read, nothing checked")
    sys.exit(2)
reference = {name: io for name, (io, kind) in database["ports"].items() if kind not in ("POWER", "GROUND")}
supplies = {name: kind for name, (io, kind) in database["ports"].items() if kind in ("POWER", "GROUND")}
die = database["die"]
die_size = (die[2] - die[0], die[3] - die[1])

# Outline
check(die[:2] == [0.0, 0.0] and all(abs(a - b) < 5e-4 for a, b in zip(die_size, outline)),
      f"die of the final database {um(die_size[0])} x {um(die_size[1])} um at ({um(die[0])}, {um(die[1])}), "
      f"fixed outline {um(outline[0])} x {um(outline[1])} um at the origin")

lef = None
try:
    lef = read_lef(files["lef"], top)
except (OSError, ValueError, IndexError) as error:
    cannot(f"LEF {files['lef']}", error)
if lef:
    size = lef["size"]
    check(size is not None and all(abs(a - b) < 5e-4 for a, b in zip(size, die_size)),
          f"size {os.path.basename(files['lef'])}: SIZE {um(size[0]) if size else '?'} x {um(size[1]) if size else '?'} um, "
          f"die {um(die_size[0])} x {um(die_size[1])} um")
    check(lef["class"] == "BLOCK", f"class {os.path.basename(files['lef'])}: CLASS {lef['class']}")
    lef_bits = {pin: entry["direction"] for pin, entry in lef["pins"].items()}
    compare_ports(os.path.basename(files["lef"]), reference, supplies, lef_bits, None, set(), True)
    uses = {pin: lef["pins"][pin]["use"] for pin in supplies if pin in lef["pins"]}
    check(all(uses.get(pin) == kind for pin, kind in supplies.items()),
          f"supply use {os.path.basename(files['lef'])}: " + ", ".join(f"{pin} {uses.get(pin, 'absent')}" for pin in sorted(supplies)))

liberty = {}
for corner in ("ss", "ff"):
    path = files[f"lib_{corner}"]
    try:
        library = read_liberty(path)
        liberty[corner] = liberty_ports(library, top)
    except (OSError, ValueError, KeyError, IndexError) as error:
        cannot(f"Liberty {path}", error)
        continue
    bits, ranges, power = liberty[corner]
    compare_ports(os.path.basename(path), reference, supplies, bits, ranges, power, True)

netlist = None
for key, with_supplies in (("netlist", False), ("pg_netlist", True)):
    try:
        bits, ranges, order = verilog_ports(files[key], top)
    except (OSError, ValueError) as error:
        cannot(f"netlist {files[key]}", error)
        continue
    if key == "netlist":
        netlist = order
    compare_ports(os.path.basename(files[key]), reference, supplies, bits, ranges, set(), True, with_supplies)

try:
    extent, labels = gds_labels(files["gds"], top)
except (OSError, RuntimeError, ValueError) as error:
    cannot(f"GDS {files['gds']}", error)
    labels = None
if labels is not None:
    check(all(abs(a - b) < 5e-4 for a, b in zip(extent, die)),
          f"size {os.path.basename(files['gds'])}: top cell {top} spans ({um(extent[0])}, {um(extent[1])}) to "
          f"({um(extent[2])}, {um(extent[3])}) um, die ({um(die[0])}, {um(die[1])}) to ({um(die[2])}, {um(die[3])}) um")
    compare_ports(os.path.basename(files["gds"]), reference, supplies, {name: None for name in labels}, None, set(), False)

    # Each label on its LEF pin's layer and inside one of its shapes
    if lef:
        stray = []
        for name, places in sorted(labels.items()):
            shapes = lef["pins"].get(name, {}).get("shapes", [])
            for layer, x, y in places:
                if not any(shape_layer == layer and len(box) == 4 and box[0] - 1e-4 <= x <= box[2] + 1e-4
                           and box[1] - 1e-4 <= y <= box[3] + 1e-4 for shape_layer, box in shapes):
                    stray.append(f"{name} on {layer} at ({x:.3f}, {y:.3f})")
        check(not stray, f"pin shapes {os.path.basename(files['gds'])}: "
              + (f"{sum(len(places) for places in labels.values())} labels on their LEF pins' layers and shapes" if not stray
                 else f"{len(stray)} label{'s' if len(stray) > 1 else ''} off the LEF pins: {'; '.join(stray[:3])}"))

# Interfaces of the timing comparison; clocks are not compared
INTERFACES = [
    ("hit intake", ["hit_*"]), ("drain", ["drn_*"]), ("sampler message", ["msg_*"]), ("sampler return", ["ret_*"]),
    ("AHB", ["ahb_*"]), ("scan", ["scan_in", "scan_out"]), ("scan enable", ["scan_en"]), ("resets", ["rst_n", "hresetn"]),
]
CLOCKS = ["clk", "hclk"]
ports = {bus_of(bit)[0] for bit in reference} - set(CLOCKS)
orphans = sorted(port for port in ports
                 if not any(fnmatch.fnmatchcase(port, pattern) for _, patterns in INTERFACES for pattern in patterns))
check(not orphans, "interfaces: every signal port but the clocks belongs to one" + (f"; not {', '.join(orphans)}" if orphans else ""))

# Stand-alone constraints source nothing and name no pin inside the block
for key in ("sdc_func_ss", "sdc_func_ff", "sdc_shift_ss", "sdc_shift_ff"):
    with open(files[key]) as file:
        text = file.read()
    outside = re.findall(r"^\s*(source\s+\S+|[^#\s].*(?:at_mean_arrival|mean_clock_arrival|-reference_pin).*)$", text, re.M)
    check(not outside, f"stand-alone {os.path.basename(files[key])}: "
          + ("no source command, clock arrival procedure or reference pin" if not outside else f"uses {outside[0].strip()}"))

# Timing sessions in OpenSTA, one thread each
REPORT_PROC = r"""
proc report_ports {side groups} {
  foreach {index patterns} $groups {
    set inputs {}
    set outputs {}
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      regsub {\[\d+\]$} $name {} base
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $base]} { set matched 1 }
      }
      if {!$matched} continue
      if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    foreach {direction ports key end} [list in $inputs -from startpoint out $outputs -to endpoint] {
      if {![llength $ports]} continue
      set paths [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        puts "SLACK $index $direction [get_property $path slack] [get_full_name [get_property $path $end]]"
      } else {
        puts "SLACK $index $direction none"
      }
    }
  }
}
"""


def tcl(value):
    if re.search(r"[{}\\\s]", value):
        raise ValueError(f"path {value!r} cannot be quoted for Tcl")
    return "{" + value + "}"


def tcl_list(values):
    return "{" + " ".join(tcl(value) for value in values) + "}"


groups = " ".join(f"{index} {tcl_list(patterns)}" for index, (_, patterns) in enumerate(INTERFACES))


# Flat block: the final netlist with its SPEF. The kit's Liberty warning 1212 is silenced as the
# platform does in OpenROAD.
def flat_script(corner, sdc, project):
    libs = slow_libs if corner == "ss" else fast_libs
    spef = files["spef_max"] if corner == "ss" else files["spef_min"]
    return "\n".join([
        "suppress_msg 1212",
        f"foreach lib {tcl_list(libs + macro_libs)} {{ read_liberty $lib }}",
        f"read_verilog {tcl(files['netlist'])}",
        f"link_design {tcl(top)}",
        f"read_spef {tcl(spef)}",
        "set ::clock_tree_built 1" if project else "",
        f"read_sdc {tcl(sdc)}",
        REPORT_PROC,
        f"report_ports {'max' if corner == 'ss' else 'min'} {{{groups}}}",
        "puts DONE", ""])


# Parent: the Liberty cell in a wrapper with the block's own ports, so that the SDC applies unchanged
def parent_script(corner, sdc, parent):
    libs = slow_libs if corner == "ss" else fast_libs
    return "\n".join([
        "suppress_msg 1212",
        f"foreach lib {tcl_list(libs + macro_libs)} {{ read_liberty $lib }}",
        f"read_liberty {tcl(files['lib_' + corner])}",
        f"read_verilog {tcl(parent)}",
        f"link_design {tcl(top + '_parent')}",
        f"read_sdc {tcl(sdc)}",
        REPORT_PROC,
        f"report_ports {'max' if corner == 'ss' else 'min'} {{{groups}}}",
        "puts DONE", ""])


# A black box is allowed only for cells without logic, and clk and hclk share no period by design
EXPECTED_WARNINGS = [
    r"Warning 198: .* module (FILLER|TAPCELL|DECAP)\w* not found\. Creating black box",
    r"Warning 1010: No common period was found between clocks (clk and hclk|hclk and clk)\.",
]


def run_session(name, script):
    path = os.path.join(work_dir, name + ".tcl")
    log = os.path.join(work_dir, name + ".log")
    with open(path, "w") as file:
        file.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", path],
                                capture_output=True, text=True, timeout=session_limit)
    except subprocess.TimeoutExpired:
        return None, f"no answer in {session_limit} s"
    except OSError as error:
        return None, str(error)
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    trouble = [line for line in lines if re.match(r"(Warning|Error)\b", line)
               and not any(re.match(pattern, line) for pattern in EXPECTED_WARNINGS)]
    if result.returncode != 0 or "DONE" not in lines:
        return None, f"sta exited {result.returncode}{': ' + trouble[-1] if trouble else ''} (log {log})"
    if trouble:
        return None, f"{len(trouble)} warnings, first: {trouble[0]} (log {log})"
    slacks = {}
    for line in lines:
        if line.startswith("SLACK "):
            fields = line.split()
            key = (INTERFACES[int(fields[1])][0], fields[2])
            slacks[key] = None if fields[3] == "none" else (float(fields[3]), fields[4])
    return slacks, None


sessions = {}
parent = os.path.join(work_dir, f"{top}_parent.v")
if netlist is not None and liberty:
    names = [entry[3] for entry in netlist]
    with open(parent, "w") as file:
        file.write(f"module {top}_parent ({', '.join(names)});\n")
        for direction, msb, lsb, port in netlist:
            file.write(f"  {direction} {'[' + msb + ':' + lsb + '] ' if msb else ''}{port};\n")
        file.write(f"  {top} u_block ({', '.join(f'.{port}({port})' for port in names)});\nendmodule\n")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            sdc = files[f"sdc_{mode}_{corner}"]
            sessions[("flat", mode, corner)] = flat_script(corner, sdc, False)
            sessions[("project", mode, corner)] = flat_script(corner, project_sdc[mode], True)
            if corner in liberty:
                sessions[("model", mode, corner)] = parent_script(corner, sdc, parent)
results = {}
with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
    futures = {key: pool.submit(run_session, "_".join(key), script) for key, script in sessions.items()}
    for key, future in futures.items():
        results[key] = future.result()
for key, (slacks, reason) in results.items():
    if reason:
        cannot(f"session {' '.join(key)}", reason)

CHECKS = {"ss": "setup SS", "ff": "hold FF"}


def slack_text(entry):
    return "no timed path" if entry is None else f"{entry[0]:+.1f} ps ({entry[1]})"


# The stand-alone constraints time the flat block as the project's own
for mode in ("func", "shift"):
    for corner in ("ss", "ff"):
        flat, project = results.get(("flat", mode, corner)), results.get(("project", mode, corner))
        if not flat or not project or flat[1] or project[1]:
            continue
        worst, differ = 0.0, []
        for key, entry in project[0].items():
            other = flat[0].get(key)
            if (entry is None) != (other is None):
                differ.append(f"{key[0]} {key[1]} {slack_text(other)} against {slack_text(entry)}")
            elif entry is not None:
                worst = max(worst, abs(other[0] - entry[0]))
                if abs(other[0] - entry[0]) > sdc_tolerance:
                    differ.append(f"{key[0]} {key[1]} {slack_text(other)} against {slack_text(entry)}")
        check(not differ and project[0].keys() == flat[0].keys(),
              f"constraints {os.path.basename(files[f'sdc_{mode}_{corner}'])}: flat block's port slacks at "
              f"{CHECKS[corner]} as with {os.path.basename(project_sdc[mode])}, largest difference {worst:.2f} ps "
              f"(tolerance {sdc_tolerance:g} ps)" + (f"; {len(differ)} differ: {'; '.join(differ[:2])}" if differ else ""))

# The Liberty model in a parent against the flat block, each interface and direction
for mode, compared in (("func", [name for name, _ in INTERFACES]), ("shift", ["scan", "scan enable"])):
    for corner in ("ss", "ff"):
        flat, model = results.get(("flat", mode, corner)), results.get(("model", mode, corner))
        if not flat or not model or flat[1] or model[1]:
            continue
        for interface in compared:
            for direction in ("in", "out"):
                if (interface, direction) not in flat[0]:
                    continue
                block_entry, model_entry = flat[0][(interface, direction)], model[0].get((interface, direction))
                label = (f"timing {mode} {CHECKS[corner]} {interface} {'inputs' if direction == 'in' else 'outputs'}: "
                         f"model {slack_text(model_entry)}, flat block {slack_text(block_entry)}")
                if block_entry is None and model_entry is None:
                    check(True, label)
                elif model_entry is None and interface == "scan enable":
                    print(f"INFO {label}; the models are written in the functional mode, where scan_en is held at 0")
                elif block_entry is None or model_entry is None:
                    check(False, label)
                else:
                    difference = model_entry[0] - block_entry[0]
                    check(abs(difference) <= slack_tolerance,
                          f"{label}, difference {difference:+.1f} ps (tolerance {slack_tolerance:g} ps)")

if failures:
    print(f"FAIL views of {top}: {len(failures)} of {len(failures) + len(passes)} items failed" + (f", {len(broken)} of them unreadable or not run" if broken else ""))
    sys.exit(2 if broken else 1)
print(f"PASS views of {top}: all {len(passes)} items agree")
