"""Swap every DFFHQN flop for its SDFH scan twin, with SE on scan_en and SI on D until the chains are stitched."""
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan_en drives nothing")

# SDFH has only QN, like DFFHQN, so D and QN keep their nets and no logic changes polarity.
# Until the chains are stitched, SI shares the D net: the flop then captures D whatever scan_en
# holds, and no tie cell is spent on a pin that stitching reconnects.
swapped = {}
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQN(x\d)_ASAP7_75t_(\w+)", name)
    if not match:
        continue
    scan_master = db.findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    instance_name = inst.getName()
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, instance_name)
    for pin, net in nets.items():
        if net is not None:
            flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(scan_enable)
    flop.findITerm("SI").connect(nets["D"])
    swapped[name] = swapped.get(name, 0) + 1

left = [i.getName() for i in block.getInsts() if re.match(r"DFF", i.getMaster().getName())]
if left:
    sys.exit(f"flops without a scan twin: {left[:5]}")
for name, count in sorted(swapped.items()):
    print(f"{name} -> SDFH: {count}")
odb.write_db(db, target)
