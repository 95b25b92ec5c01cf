"""Bad input for check_vt_mix: the placed database with 30% of its logic cells swapped to their SLVT twins."""
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

cells = [inst for inst in block.getInsts()
         if re.search(r"_ASAP7_75t_[LR]$", inst.getMaster().getName()) and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
wanted = int(0.30 * len(cells)) + 1
swapped = 0
for inst in cells[:wanted]:
    twin = db.findMaster(re.sub(r"_[LR]$", "_SL", inst.getMaster().getName()))
    if twin is None or not inst.swapMaster(twin):
        print(f"cannot swap {inst.getName()} ({inst.getMaster().getName()}) to SLVT")
        sys.exit(1)
    swapped += 1
print(f"{swapped} of {len(cells)} cells swapped to SLVT")
odb.write_db(db, target)
