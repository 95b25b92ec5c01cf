"""Stitch the scan flops into chains by clock and location, from scan_in[k] to scan_out[k]."""
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target, report = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {source}")
db = design.getDb()
block = design.getBlock()

# Chains per clock, numbered in this order (clk:16 hclk:1 gives clk chains 0 to 15 and hclk chain 16)
plan = []
for item in os.environ["SCAN_CLOCKS"].split():
    clock, count = item.split(":")
    plan.append((clock, int(count)))
chain_max = int(os.environ["SCAN_CHAIN_MAX"])
first_stage = re.compile(r"sync\W+stage1")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    """Port that reaches a clock pin through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        net = next((inst.findITerm(pin).getNet() for pin in ("CLK", "A") if inst.findITerm(pin) is not None), None)
    return None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Scan flops by clock
flops = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        flops.setdefault(clock_port(inst.findITerm("CLK").getNet()), []).append(inst)
unknown = set(flops) - {clock for clock, count in plan}
if unknown:
    sys.exit(f"scan flops on clocks without chains: {sorted(str(c) for c in unknown)}")

row_height = block.getRows()[0].getSite().getHeight()


def snake(group, upward):
    """Row by row, alternating direction, so that neighbours in the chain are neighbours on the die."""
    rows = {}
    for inst in group:
        x, y = centre(inst)
        rows.setdefault(y // row_height, []).append((x, inst))
    order = []
    for number, row in enumerate(sorted(rows, reverse=not upward)):
        order += [inst for x, inst in sorted(rows[row], key=lambda item: item[0], reverse=number % 2 == 1)]
    return order


# Each chain takes a vertical strip of equal flop count. It climbs the strip's west half and comes
# back down the east half, so both of its ends lie at the south edge near the scan pins.
chains = []
for clock, count in plan:
    members = sorted(flops.get(clock, []), key=lambda inst: centre(inst))
    for strip in range(count):
        group = members[len(members) * strip // count:len(members) * (strip + 1) // count]
        middle = len(group) // 2
        chains.append((clock, snake(group[:middle], True) + snake(group[middle:], False)))


# A chain must not end on a synchronizer's first stage
for clock, order in chains:
    for position in range(len(order) - 1, 0, -1):
        if not first_stage.search(order[-1].getName()):
            break
        order.insert(position - 1, order.pop())
    if first_stage.search(order[-1].getName()):
        sys.exit(f"every flop of a {clock} chain is a synchronizer's first stage")

# Stitch
buffer_name, buffer_input, buffer_output = os.environ["BUFFER_CELL"].split()
buffer_master = db.findMaster(buffer_name)
lines = ["chain clock flops inverting first last"]
for number, (clock, order) in enumerate(chains):
    previous = block.findBTerm(f"scan_in[{number}]").getNet()
    for inst in order:
        scan_pin = inst.findITerm("SI")
        scan_pin.disconnect()
        scan_pin.connect(previous)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            output.connect(odb.dbNet_create(block, f"scan_chain{number}_{inst.getName()}_QN"))
        previous = output.getNet()

    # scan_out leaves its tie cell and is driven by a buffer beside the last flop, so that the
    # wire to the port loads no functional net
    port_net = block.findBTerm(f"scan_out[{number}]").getNet()
    for iterm in list(port_net.getITerms()):
        tie = iterm.getInst()
        iterm.disconnect()
        if tie.getMaster().getName().startswith("TIE") and not any(i.getNet() for i in tie.getITerms() if i.isOutputSignal()):
            odb.dbInst_destroy(tie)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{number}")
    buffer.findITerm(buffer_input).connect(previous)
    buffer.findITerm(buffer_output).connect(port_net)
    x, y = order[-1].getLocation()
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")

    lines.append(f"{number} {clock} {len(order)} {'yes' if len(order) % 2 else 'no'} {order[0].getName()} {order[-1].getName()}")
    if len(order) > chain_max:
        print(f"WARNING chain {number} on {clock} holds {len(order)} flops, more than {chain_max}")

# Supplies and legal places for the new buffers
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

with open(report, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
design.evalTclString(f"write_db {target}")
