"""Holds the stitched scan chains of a database to the scan targets; exits non-zero on any failure."""
import os
import re
import sys

import odb

failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


for name in ("SCAN_CLOCKS", "SCAN_CHAIN_MAX"):
    if name not in os.environ:
        print(f"FAIL flow setting {name} is not set; run this check through make")
        sys.exit(2)
expected = []
for item in os.environ["SCAN_CLOCKS"].split():
    clock, count = item.split(":")
    expected += [clock] * int(count)
chain_max = int(os.environ["SCAN_CHAIN_MAX"])
first_stage = re.compile(r"sync\W+stage1")
repeaters = ("BUF", "HB", "INV")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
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


def reach(net):
    """SI pins and ports behind a net, through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        found += [(bterm.getName(), inversions) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append((inst, inversions))
            elif inst.getMaster().getName().startswith(repeaters):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append((output, inversions + inst.getMaster().getName().startswith("INV")))
    return found


def enable_source(net):
    """Port behind a scan enable pin through its buffer tree, and whether the tree inverts."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None, inverted
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        iterm = driver(net)
        if iterm is None or not iterm.getInst().getMaster().getName().startswith(repeaters):
            return None, inverted
        inverted ^= iterm.getInst().getMaster().getName().startswith("INV")
        net = iterm.getInst().findITerm("A").getNet()
    return None, inverted


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
sources = {enable_source(f.findITerm("SE").getNet()) for f in flops}
check(sources == {("scan_en", False)}, f"scan_en reaches SE of all {len(flops)} scan flops without inversion ({sorted(str(s) for s in sources)})")

visited = {}
for number, clock in enumerate(expected):
    port = block.findBTerm(f"scan_in[{number}]")
    targets = reach(port.getNet()) if port is not None and port.getNet() is not None else []
    length = 0
    inversions = 0
    clocks = set()
    ending = None
    problems = []
    last = None
    while True:
        pins = [t for t in targets if not isinstance(t[0], str)]
        ports = [t for t in targets if isinstance(t[0], str)]
        if len(pins) > 1:
            problems.append(f"fans out to {len(pins)} SI pins after {length} flops")
            break
        if not pins:
            ending = ports
            break
        inst, hops = pins[0]
        if inst.getName() in visited:
            problems.append(f"{inst.getName()} already on chain {visited[inst.getName()]}")
            break
        visited[inst.getName()] = number
        length += 1
        inversions += hops + 1
        last = inst
        clocks.add(clock_port(inst.findITerm("CLK").getNet()))
        output = inst.findITerm("QN").getNet()
        targets = reach(output) if output is not None else []
        targets = [t for t in targets if isinstance(t[0], str) or t[0] != inst]
    if ending is not None:
        outputs = sorted(name for name, hops in ending if name.startswith("scan_out"))
        if outputs != [f"scan_out[{number}]"]:
            problems.append(f"ends at {outputs or 'no scan port'}")
        else:
            inversions += next(hops for name, hops in ending if name == f"scan_out[{number}]")
    if last is not None and first_stage.search(last.getName()):
        problems.append(f"ends on the synchronizer stage {last.getName()}")
    if clocks != {clock}:
        problems.append(f"clocked by {sorted(str(c) for c in clocks)}, planned {clock}")
    if not 0 < length <= chain_max:
        problems.append(f"length outside 1 to {chain_max}")
    parity = "inverting" if inversions % 2 else "non-inverting"
    check(not problems, f"scan chain {number}: {length} flops on {clock}, {parity}" +
          (f" ({'; '.join(problems)})" if problems else ""))

missing = [f.getName() for f in flops if f.getName() not in visited]
check(not missing, f"every scan flop on a chain ({len(visited)} of {len(flops)}{', first missing ' + missing[0] if missing else ''})")
print(f"{len(failures)} failure(s)")
sys.exit(1 if failures else 0)
