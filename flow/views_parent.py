"""Writes a parent with the block's own ports around one instance of the block, for timing its model."""
import os
import re
import sys

netlist_file, parent_file = sys.argv[1:3]
top = os.environ["TOP"]

# Port list and declarations, which write_verilog puts ahead of the nets
with open(netlist_file) as netlist:
    lines = iter(netlist)
    header = ""
    for line in lines:
        header += line
        if ";" in line:
            break
    declarations = []
    for line in lines:
        declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;\s*$", line)
        if declaration:
            declarations.append(declaration.groups())
        elif line.strip():
            break

listed = re.fullmatch(rf"\s*module\s+{re.escape(top)}\s*\(([^)]*)\)\s*;\s*", header)
if not listed:
    print(f"FAIL {netlist_file} begins with no module {top} and its port list")
    sys.exit(1)
names = [name.strip() for name in listed[1].split(",")]
if sorted(names) != sorted(name for _, _, name in declarations):
    print(f"FAIL the {len(declarations)} port declarations of {top} differ from its {len(names)} listed ports")
    sys.exit(1)

with open(parent_file, "w") as parent:
    parent.write(f"module {top}_parent ({', '.join(names)});\n")
    for direction, width, name in declarations:
        parent.write(f"  {direction} {width or ''}{name};\n")
    parent.write(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
print(f"PASS parent of {top} with {len(names)} ports")
