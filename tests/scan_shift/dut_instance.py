"""Instance of the netlist top for the scan shift testbench, with every functional input tied low."""
import re
import sys

netlist, top, output = sys.argv[1:4]
bench_ports = {"clk": "clk", "hclk": "hclk", "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}

with open(netlist) as file:
    text = file.read()
match = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
if not match:
    print(f"FAIL module {top} not found in {netlist}")
    sys.exit(1)

# Port directions and widths
ports = {}
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", match.group(2), re.M):
    ports[name] = (direction, int(msb) - int(lsb) + 1 if msb else 1)
missing = [name for name in bench_ports if name not in ports]
if missing:
    print(f"FAIL {top} has no port {' '.join(missing)}")
    sys.exit(1)
if ports["scan_in"][1] != ports["scan_out"][1]:
    print(f"FAIL {top} has {ports['scan_in'][1]} scan_in and {ports['scan_out'][1]} scan_out bits")
    sys.exit(1)

# Functional inputs are held low, which keeps both resets asserted
connections = []
for name, (direction, width) in ports.items():
    if name in bench_ports:
        connections.append(f"    .{name}({bench_ports[name]})")
    elif direction == "input":
        connections.append(f"    .{name}({width}'d0)")
    else:
        connections.append(f"    .{name}()")
with open(output, "w") as file:
    file.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")
print(ports["scan_in"][1])
