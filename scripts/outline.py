"""Outline at the target utilization from the cell and macro area of a routed database."""
import math
import os
import sys

import odb

utilization = float(os.environ.get("TARGET_UTILIZATION", "0.56"))
aspect = float(os.environ["ASPECT"])
margin = float(os.environ["CORE_MARGIN"])
row_group = 2.16
site_width = 0.054

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Standard cells and taps, without fill and decap
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    elif master.getType() != "CORE_SPACER" and not master.getName().startswith(("FILLER", "DECAP")):
        cell_area += area

# Die at the aspect around a core of the needed area. The core height is a whole number of eight
# rows, as in the floorplan, which moves the area in steps of about 3%. The die width follows from
# the aspect, and the core width then brings the core to the target area. It is kept an even
# number of sites narrower than the die, so the core sits centred on the site grid, and the east
# and west margins come out wider than the north and south ones.
core_area = (cell_area + macro_area) / utilization
a = aspect
b = -2.0 * margin * (aspect + 1.0)
c = 4.0 * margin * margin - core_area
height = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
core_height = math.ceil((height - 2.0 * margin) / row_group) * row_group
die_height = core_height + 2.0 * margin
die_sites = round(aspect * die_height / site_width)
core_sites = round(core_area / core_height / site_width)
core_sites -= (die_sites - core_sites) % 2
die_width = die_sites * site_width
core_width = core_sites * site_width
side_margin = (die_sites - core_sites) // 2 * site_width
if side_margin < margin:
    print(f"FAIL core of {core_width:.3f} um does not fit the {die_width:.3f} um die")
    sys.exit(1)

print(f"cell_area_um2 {cell_area:.1f}")
print(f"macro_area_um2 {macro_area:.1f}")
print(f"core_um {core_width:.3f} x {core_height:.3f}")
print(f"core_origin_um {side_margin:.3f} {margin:.3f}")
print(f"die_um {die_width:.3f} x {die_height:.3f}")
print(f"die_area_um2 {die_width * die_height:.1f}")
print(f"aspect {die_width / die_height:.4f}")
print(f"utilization_pct {100.0 * (cell_area + macro_area) / (core_width * core_height):.2f}")
