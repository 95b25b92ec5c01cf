"""Lists the cells of the block's GDS that have no layout and holds them to the kit's GDS folder."""
import os
import pathlib
import re
import sys

import klayout.db

gds_file, kit_folder = sys.argv[1:3]
top = os.environ["TOP"]
allow_empty = os.environ["GDS_ALLOW_EMPTY"]
failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


layout = klayout.db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
check(tops == [top], f"one top cell {top} ({', '.join(tops)})")
print(f"INFO {layout.cells()} cells, top extent {layout.top_cells()[0].dbbox()} um")

# Cells placed without any shape
placed = {}
for cell in layout.top_cells():
    for instance in cell.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

# Cells that the kit streams
kit_files = sorted(pathlib.Path(kit_folder).glob("*.gds"))
check(len(kit_files) > 0, f"{len(kit_files)} GDS files in the kit's folder {pathlib.Path(kit_folder).name}/")
kit_cells = set()
for kit_file in kit_files:
    kit = klayout.db.Layout()
    kit.read(str(kit_file))
    kit_cells |= {cell.name for cell in kit.each_cell()}

for name in empty:
    check(re.match(allow_empty, name) is not None and name not in kit_cells,
          f"{name} ({placed.get(name, 0)} placed) has no layout, matches '{allow_empty}' and is in none of the "
          f"kit's {len(kit_files)} GDS files")
print(f"INFO cells without layout: {', '.join(empty) or 'none'}")
sys.exit(1 if failures else 0)
