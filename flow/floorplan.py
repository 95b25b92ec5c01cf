"""Macro row, keep-outs and pins, placed on the initialized floorplan."""
import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return int(round(value * dbu))


def snap_down(value, pitch, offset=0):
    return offset + (value - offset) // pitch * pitch


die = block.getDieArea()
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()

# Macro row, west to east: the four context banks, then the lane-origin table next to the return port
order = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    bank = re.search(r"(?:u_bank(\d)|g_bank\\?\[(\d)\\?\]\W+u_bank)\W+u_macro$", inst.getName())
    if bank:
        order[int(bank.group(1) or bank.group(2))] = inst
    elif re.search(r"u_lot\W+u_macro$", inst.getName()):
        order[4] = inst
    else:
        sys.exit(f"unexpected macro {inst.getName()}")
if sorted(order) != [0, 1, 2, 3, 4]:
    sys.exit(f"expected four banks and the lane-origin table, found {[order[k].getName() for k in sorted(order)]}")
row = [order[k] for k in range(5)]

# The row sits flush against the north core edge, 8 um between macros. The drain pipe west of the
# row is larger than the return logic east of it, so the row leaves 55% of the free width to the west.
channel = microns(float(os.environ["MACRO_CHANNEL"]))
row_width = sum(inst.getMaster().getWidth() for inst in row) + channel * (len(row) - 1)
free = core.dx() - row_width
if free < 0:
    sys.exit(f"macro row {row_width / dbu:.2f} um is wider than the core {core.dx() / dbu:.2f} um")
x = snap_down(core.xMin() + int(free * 0.55), site_width, core.xMin())

# Macro pins are on M4 and must land on its tracks, so the origin is snapped down to the M4 pitch.
# A macro whose height is off that pitch then sits up to 47 nm below the edge.
m4_pitch = tech.findLayer("M4").getPitch()
for inst in row:
    master = inst.getMaster()
    y = snap_down(core.yMax() - master.getHeight(), m4_pitch)
    inst.setOrient("R0")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    with open(os.path.join(os.environ["STAGE_DIR"], "metrics.txt"), "a") as metrics:
        print(f"macro {inst.getName()} {master.getName()} at ({x / dbu:.3f}, {y / dbu:.3f}) R0", file=metrics)
    x += master.getWidth() + channel

# Keep-outs: a hard halo and placement blockage around each macro, and soft blockages over the
# channels, so that global placement leaves them to hold buffers and the wires into the pins.
halo = microns(float(os.environ["MACRO_HALO"]))
for inst in row:
    box = inst.getBBox()
    inst.setHalo(halo, halo, halo, halo, False)
    odb.dbBlockage_create(
        block,
        max(core.xMin(), box.xMin() - halo),
        max(core.yMin(), box.yMin() - halo),
        min(core.xMax(), box.xMax() + halo),
        min(core.yMax(), box.yMax() + halo),
        inst,
    )
for west, east in zip(row, row[1:]):
    soft = odb.dbBlockage_create(
        block,
        west.getBBox().xMax() + halo,
        east.getBBox().yMin(),
        east.getBBox().xMin() - halo,
        core.yMax(),
    )
    soft.setSoft()

# Pins by edge: west hit_ (lower) and drn_ (upper), east msg_ (lower) and ret_ (upper), south the
# AHB, clocks, resets and scan. The north edge has none.
def pin_key(bterm):
    name = bterm.getName()
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


terms = sorted((t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")), key=pin_key)


def group(prefix):
    return [t for t in terms if t.getName().startswith(prefix)]


placed = set()
pin_length = microns(0.2)


def track_grid(layer_name, vertical):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    return grid.getGridX() if vertical else grid.getGridY()


def nearest(grid, value, used):
    candidates = sorted(grid, key=lambda track: abs(track - value))
    for track in candidates:
        if all(abs(track - other) > 2 * (grid[1] - grid[0]) for other in used):
            used.append(track)
            return track
    sys.exit(f"no free track near {value / dbu:.3f}")


def place_edge(pins, edge, low, high, layers):
    vertical = edge == "south"
    grids = [track_grid(layer, vertical) for layer in layers]
    used = [[] for _ in layers]
    step = (high - low) / len(pins)
    for index, bterm in enumerate(pins):
        which = index % len(layers)
        layer = tech.findLayer(layers[which])
        width = layer.getWidth()
        position = nearest([t for t in grids[which] if low <= t <= high], low + step * (index + 0.5), used[which])
        if edge == "west":
            box = (die.xMin(), position - width // 2, die.xMin() + pin_length, position + width // 2)
        elif edge == "east":
            box = (die.xMax() - pin_length, position - width // 2, die.xMax(), position + width // 2)
        else:
            box = (position - width // 2, die.yMin(), position + width // 2, die.yMin() + pin_length)
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
        placed.add(bterm.getName())


hit = group("hit_")
drain = group("drn_")
message = group("msg_")
ret = group("ret_")

# West and east edges split in proportion to their pin counts
west_split = core.yMin() + core.dy() * len(hit) // (len(hit) + len(drain))
place_edge(hit, "west", core.yMin(), west_split, ["M4", "M6"])
place_edge(drain, "west", west_split, core.yMax(), ["M4", "M6"])
east_split = core.yMin() + core.dy() * len(message) // (len(message) + len(ret))
place_edge(message, "east", core.yMin(), east_split, ["M4", "M6"])
place_edge(ret, "east", east_split, core.yMax(), ["M4", "M6"])

# South edge: the clocks at the centre, scan inputs and core reset to the west, fabric reset,
# AHB and scan outputs to the east
centre = (core.xMin() + core.xMax()) // 2
south_west = group("scan_in") + group("scan_en") + group("rst_n")
south_east = group("hresetn") + group("ahb_") + group("scan_out")
place_edge(south_west, "south", core.xMin(), centre - microns(1.0), ["M5", "M7"])
place_edge(group("clk") + group("hclk"), "south", centre - microns(1.0), centre + microns(1.0), ["M5", "M7"])
place_edge(south_east, "south", centre + microns(1.0), core.xMax(), ["M5", "M7"])

missing = [t.getName() for t in terms if t.getName() not in placed]
if missing:
    sys.exit(f"pins with no edge: {missing[:10]}")
with open(os.path.join(os.environ["STAGE_DIR"], "metrics.txt"), "a") as metrics:
    print(f"pins west {len(hit)} hit_ + {len(drain)} drn_, east {len(message)} msg_ + {len(ret)} ret_, "
          f"south {len(south_west) + len(south_east) + 2}", file=metrics)
odb.write_db(db, target)
