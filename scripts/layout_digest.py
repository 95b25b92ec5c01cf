"""Print SHA-256 digests of a database's placement, connectivity and global-route guides."""
import hashlib
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

placement = hashlib.sha256()
instances = sorted(block.getInsts(), key=lambda inst: inst.getName())
for inst in instances:
    x, y = inst.getLocation()
    placement.update(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} {inst.getOrient()}\n".encode())

connectivity = hashlib.sha256()
guides = hashlib.sha256()
guide_count = 0
nets = sorted(block.getNets(), key=lambda net: net.getName())
for net in nets:
    pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    pins += sorted(bterm.getName() for bterm in net.getBTerms())
    connectivity.update(f"{net.getName()} {' '.join(pins)}\n".encode())
    for guide in net.getGuides():
        box = guide.getBox()
        guides.update(f"{net.getName()} {guide.getLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n".encode())
        guide_count += 1

print(f"instances {len(instances)} placement {placement.hexdigest()}")
print(f"nets {len(nets)} connectivity {connectivity.hexdigest()}")
print(f"guides {guide_count} digest {guides.hexdigest()}")
