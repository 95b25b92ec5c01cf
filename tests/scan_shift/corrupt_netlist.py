"""Copy of a netlist with one scan chain broken in the middle, by an SI swap or an added inverter."""
import re
import sys

netlist, chain_list, chain, fault, output = sys.argv[1:6]
chain = int(chain)
if fault not in ("swap", "inverter"):
    sys.exit(f"unknown fault {fault}, swap or inverter")

with open(chain_list) as file:
    rows = [line.split() for line in file.read().splitlines()[1:]]
row = next((row for row in rows if row[0] == str(chain)), None)
if row is None:
    sys.exit(f"chain {chain} is not in {chain_list}")
length = int(row[2])
first = row[4].replace("\\", "")

with open(netlist) as file:
    text = file.read()

# Scan flops and repeaters, with the text span of each instance
instance_pattern = re.compile(r"^ (\w+) +(\\\S+ |[\w$]+) *\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")
instances = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell = match.group(1)
    if not cell.startswith(("SDFH", "BUF", "HB")):
        continue
    name = match.group(2).strip().lstrip("\\")
    pins = dict(pin_pattern.findall(match.group(3)))
    instances[name] = (cell, pins, match.span(3))
    for pin in ("SI", "A"):
        if pin in pins:
            loads.setdefault(pins[pin].strip(), []).append((name, pin))


def next_flop(name):
    """Flop whose SI the QN of a flop reaches, through buffers."""
    found = []
    pending = [instances[name][1]["QN"].strip()]
    while pending:
        for load, pin in loads.get(pending.pop(), []):
            if pin == "SI":
                found.append(load)
            else:
                pending.append(instances[load][1]["Y"].strip())
    if len(found) != 1:
        sys.exit(f"the QN of {name} reaches {len(found)} SI pins")
    return found[0]


# Walk to the middle of the chain
if first not in instances:
    sys.exit(f"first flop {first} of chain {chain} is not a scan flop of {netlist}")
order = [first]
middle = length // 2
while len(order) < middle + 3:
    order.append(next_flop(order[-1]))


def connect(name, net):
    cell, pins, (start, end) = instances[name]
    body = re.sub(r"\.SI\((\\\S+ |[^()\s]+)\)", lambda match: f".SI({net})", text[start:end], count=1)
    return (start, end, body)


# A swap of the SI nets two flops apart leaves the chain two flops shorter, with the two skipped
# flops in a loop of their own. An inverter goes between two neighbours.
edits = []
if fault == "swap":
    one, other = order[middle], order[middle + 2]
    edits += [connect(one, instances[other][1]["SI"]), connect(other, instances[one][1]["SI"])]
    print(f"chain {chain}: SI of {one} and {other} swapped")
else:
    driver, victim = order[middle], order[middle + 1]
    net = "scan_shift_test_inverted"
    edits.append(connect(victim, net))
    position = text.rindex("endmodule")
    edits.append((position, position, f" INVx1_ASAP7_75t_L scan_shift_test_inverter (.A({instances[victim][1]['SI']}),\n"
                                      f"    .Y({net}));\n"))
    position = re.search(r"^ wire ", text, re.M).start()
    edits.append((position, position, f" wire {net};\n"))
    print(f"chain {chain}: inverter between {driver} and {victim}")

for start, end, body in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
with open(output, "w") as file:
    file.write(text)
