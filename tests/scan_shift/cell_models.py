"""Behavioural Verilog of every kit cell that a netlist instantiates, from the Liberty functions."""
import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--models", nargs="*", default=[], help="Verilog files whose modules are not generated")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL cell models: {message}")
    sys.exit(1)


# Cells of the netlist, and whether any instance connects a pin
with open(arguments.netlist) as file:
    netlist = file.read()
defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
for name in arguments.models:
    with open(name) as file:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
connected = {}
for cell, pins in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\((.*?)\);", netlist, re.M | re.S):
    if cell not in keywords:
        connected[cell] = connected.get(cell, False) or "." in pins
wanted = set(connected) - defined
if not wanted:
    fail(f"no cell instances found in {arguments.netlist}")


# Liberty groups of the wanted cells
def read_liberty(name):
    opener = gzip.open if name.endswith(".gz") else open
    with opener(name, "rt") as file:
        return file.read()


comment = re.compile(r"/\*.*?\*/", re.S)
group_head = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
# Some kit files end simple attributes at the line, without a semicolon
simple_attribute = re.compile(r'[ \t]*(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n{}]*?)[ \t]*(;|(?=\n))')
complex_attribute = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*;")


def parse_group(text, position):
    """Attributes and subgroups up to the closing brace, as a dictionary."""
    group = {"attributes": {}, "groups": []}
    while True:
        while text.startswith("\\", position) or text[position:position + 1].isspace():
            position += 1
        if text.startswith("}", position):
            return group, position + 1
        match = group_head.match(text, position)
        if match:
            child, position = parse_group(text, match.end())
            child["type"], child["name"] = match.group(1), match.group(2).strip().strip('"')
            group["groups"].append(child)
            continue
        match = simple_attribute.match(text, position) or complex_attribute.match(text, position)
        if not match:
            raise ValueError(f"unparsed Liberty text: {text[position:position + 60]!r}")
        group["attributes"][match.group(1)] = match.group(2).strip().strip('"')
        position = match.end()


cells = {}
for name in arguments.liberty:
    text = comment.sub("", read_liberty(name)).replace("\\\n", " ")
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = match.group(1)
        if cell in wanted and cell not in cells:
            try:
                cells[cell], _ = parse_group(text, match.end())
            except ValueError as error:
                fail(f"{cell} in {name}: {error}")


# Liberty expressions, fully bracketed so that the precedence of ^ carries over
token_pattern = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


def expression(text, pins):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = token_pattern.match(text, position)
        if not match:
            raise ValueError(f"unparsed expression {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(~{operand()})"
        elif token == "(":
            result = either()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in pins:
                raise ValueError(f"unknown name {token} in {text!r}")
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    def both():
        result = exclusive()
        # A space between operands is an AND as well
        while peek() in ("*", "&") or (peek() is not None and re.match(r"[A-Za-z_01!(]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if peek() is not None:
        raise ValueError(f"trailing text in {text!r}")
    return result


def model(cell, group):
    pins = {child["name"]: child for child in group["groups"] if child["type"] == "pin"}
    inputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin["attributes"].get("direction") == "output"]
    others = [child for child in group["groups"] if child["type"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
    if any(pin["attributes"].get("direction") not in ("input", "output", "internal") for pin in pins.values()):
        raise ValueError("pin of unsupported direction")
    lines = [f"module {cell} ({', '.join([f'input {name}' for name in inputs] + [f'output {name}' for name in outputs])});"]
    names = set(inputs)

    # Clock gate: the latch is open while the clock is low
    kind = group["attributes"].get("clock_gating_integrated_cell")
    if kind is not None:
        if kind != "latch_posedge_precontrol":
            raise ValueError(f"clock gate of kind {kind}")
        role = {}
        for name, pin in pins.items():
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attributes"].get(attribute) == "true":
                    role[attribute] = name
        if len(role) != 4:
            raise ValueError("clock gate without its four pins")
        clock, enable, test, out = (role[a] for a in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"))
        lines += [
            "  reg open;",
            f"  always @* if (!{clock}) open = {enable} | {test};",
            f"  assign {out} = {clock} & open;",
            "endmodule",
        ]
        return lines

    # Flop outputs change 1 ps after the edge, so that a flop behind a longer clock branch never
    # takes a value launched on the same edge
    for state in others:
        if state["type"] != "ff":
            raise ValueError(f"{state['type']} group")
        unsupported = set(state["attributes"]) - {"clocked_on", "next_state", "power_down_function"}
        if unsupported:
            raise ValueError(f"flop with {' '.join(sorted(unsupported))}")
        true_name, false_name = (name.strip() for name in state["name"].split(","))
        clocked = expression(state["attributes"]["clocked_on"], names)
        next_state = expression(state["attributes"]["next_state"], names)
        lines += [
            f"  reg {true_name}, {false_name};",
            f"  wire {true_name}_clock = {clocked};",
            f"  always @(posedge {true_name}_clock) begin",
            f"    {true_name} <= #1 {next_state};",
            f"    {false_name} <= #1 ~({next_state});",
            "  end",
        ]
        names |= {true_name, false_name}

    for name in outputs:
        function = pins[name]["attributes"].get("function")
        if function is None:
            raise ValueError(f"output {name} without a function")
        lines.append(f"  assign {name} = {expression(function, names)};")
    lines.append("endmodule")
    return lines


# Every model, or a stub for a physical-only cell
text = ["// Generated from Liberty by tests/scan_shift/cell_models.py", "`timescale 1ps/1ps", ""]
for cell in sorted(wanted):
    if cell in cells:
        try:
            text += model(cell, cells[cell]) + [""]
        except ValueError as error:
            fail(f"{cell}: {error}")
    elif not connected[cell]:
        text += [f"module {cell};", "endmodule", ""]
    else:
        fail(f"{cell} is in no Liberty file given")
with open(arguments.output, "w") as file:
    file.write("\n".join(text))
print(f"{len(wanted)} cell models, {sum(1 for cell in wanted if cell not in cells)} of them physical-only stubs")
