"""Carries the ECO's threshold swaps onto the routed database, whose wires they keep."""
import sys

import odb

routed_path, swapped_path, out_path = sys.argv[1:4]

routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, routed_path)
routed = routed_db.getChip().getBlock()
swapped_db = odb.dbDatabase.create()
odb.read_db(swapped_db, swapped_path)
swapped = swapped_db.getChip().getBlock()

# Swaps between threshold twins only, as the ECO checked
swaps = 0
for inst in swapped.getInsts():
    target = routed.findInst(inst.getName())
    name = inst.getMaster().getName()
    if target is None:
        print(f"FAIL {inst.getName()} is not in the routed database")
        sys.exit(1)
    if target.getMaster().getName() == name:
        continue
    master = routed_db.findMaster(name)
    if master is None or master.getWidth() != target.getMaster().getWidth():
        print(f"FAIL {inst.getName()} cannot take {name}")
        sys.exit(1)
    if not target.swapMaster(master):
        print(f"FAIL swap of {inst.getName()} to {name}")
        sys.exit(1)
    swaps += 1

# The routed wires must all be there
unrouted = [net.getName() for net in routed.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    print(f"FAIL {len(unrouted)} nets lost their wires, first {unrouted[0]}")
    sys.exit(1)
odb.write_db(routed_db, out_path)
print(f"threshold swaps {swaps}, every net keeps its wires")
