"""Bad input for check_floorplan: the placed database with 20% more standard-cell area, as extra buffers."""
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()

cells = [i for i in block.getInsts() if not i.getMaster().isBlock()
         and not i.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL"))]
area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in cells)
master = db.findMaster("BUFx2_ASAP7_75t_L")
count = int(0.2 * area / (master.getWidth() * master.getHeight())) + 1
for number in range(count):
    inst = odb.dbInst_create(block, master, f"grown_area_{number}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")
print(f"added {count} {master.getName()} to {area / block.getDbUnitsPerMicron() ** 2:.1f} um2 of standard cells")
odb.write_db(db, target)
