"""Holds every staging-file flop to its own entry's clock gate, in a database or a Verilog netlist."""
import os
import re
import sys

import odb

if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    print(f"FAIL no database or netlist at {sys.argv[1:]}")
    sys.exit(2)
source = sys.argv[1]

# Database or netlist
if source.endswith(".odb"):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock() if db.getChip() else None
else:
    import utl
    from openroad import Design, Tech

    missing = [name for name in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "TOP") if not os.environ.get(name)]
    if missing:
        print(f"FAIL flow settings {' '.join(missing)} not set; run this check through make")
        sys.exit(2)
    tech = Tech()
    for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split():
        tech.readLef(lef)
    design = Design(tech)

    # Only the connectivity is read, so the missing Liberty does not matter here
    design.getLogger().suppressMessage(utl.ORD, 2011)
    design.readVerilog(source)
    design.link(os.environ["TOP"])
    block = design.getBlock()
if block is None:
    print(f"FAIL {source} holds no block")
    sys.exit(2)
print(f"reading {source}")

clock_port = "clk"
repeaters = ("BUF", "HB", "INV")
storage = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
entry_flop = re.compile(r"u_stage_rf\.g_entry\[(\d+)\]\.stored\[\d+\]")
entry_gate = re.compile(r"u_stage_rf\.g_entry\[(\d+)\]\.")


def plain(name):
    return name.replace("\\", "")


def trace(net):
    """Clock source of a net through repeaters, as (kind, name, instance, inversions)."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return "open", "no net", None, inversions
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
        if len(drivers) + len(ports) != 1:
            return "open", f"net {plain(net.getName())} with {len(drivers) + len(ports)} drivers", None, inversions
        if ports:
            return "port", ports[0], None, inversions
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG") and drivers[0].getMTerm().getName() == "GCLK":
            return "gate", plain(inst.getName()), inst, inversions
        if not master.startswith(repeaters) or inst.findITerm("A") is None:
            return "cell", f"{plain(inst.getName())} ({master})", None, inversions
        inversions += master.startswith("INV")
        net = inst.findITerm("A").getNet()
    return "open", "more than 64 repeaters", None, inversions


def inverted(inversions):
    return f" through {inversions} inverters" if inversions % 2 else ""


failures = []


def fail(message):
    failures.append(message)


# Flops and gates of the staging file
flops = {}
gates = {}
for inst in block.getInsts():
    name = plain(inst.getName())
    if not name.startswith("u_stage_rf."):
        continue
    master = inst.getMaster().getName()
    if master.startswith("ICG"):
        match = entry_gate.match(name)
        if match:
            gates.setdefault(int(match.group(1)), []).append(inst)
        else:
            fail(f"clock gate {name} is in no entry")
    elif storage.match(master):
        match = entry_flop.match(name)
        if match:
            flops.setdefault(int(match.group(1)), []).append(inst)
        else:
            fail(f"flop {name} is in no entry")

if not flops:
    print("FAIL no staging-file flop found (u_stage_rf.g_entry[N].stored[...])")
    sys.exit(1)

# One gate an entry, fed by the free clock
for entry in sorted(set(flops) | set(gates)):
    found = gates.get(entry, [])
    if entry not in flops:
        fail(f"entry {entry} has a gate and no flop")
    if len(found) != 1:
        fail(f"entry {entry} has {len(found)} clock gates")
    for gate in found:
        kind, origin, _, inversions = trace(gate.findITerm("CLK").getNet())
        if kind != "port" or origin != clock_port or inversions % 2:
            fail(f"gate {plain(gate.getName())} clocked from {kind} {origin}{inverted(inversions)}")

# Every flop behind its own entry's gate
for entry, members in sorted(flops.items()):
    own = gates.get(entry, [])
    for flop in members:
        clock = flop.findITerm("CLK")
        kind, origin, gate, inversions = trace(clock.getNet() if clock else None)
        if kind != "gate" or gate not in own or inversions % 2:
            fail(f"flop {plain(flop.getName())} clocked from {kind} {origin}{inverted(inversions)}")

flop_count = sum(len(members) for members in flops.values())
gate_count = sum(len(found) for found in gates.values())
sizes = sorted(len(members) for members in flops.values())
print(f"{len(flops)} entries, {flop_count} flops ({sizes[0]} to {sizes[-1]} an entry), {gate_count} clock gates")
for message in failures[:10]:
    print(f"FAIL {message}")
if len(failures) > 10:
    print(f"FAIL and {len(failures) - 10} more")
if not failures:
    print("PASS every staging-file flop is clocked by its own entry's gate, one gate an entry")
print(f"{len(failures)} failure(s)")
sys.exit(1 if failures else 0)
