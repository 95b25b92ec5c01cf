"""Checks the block's abstract against its final database and writes the hand-off LEF."""
import os
import re
import sys

import odb

database_file, raw_file, out_file = sys.argv[1:4]
top = os.environ["TOP"]
run = os.environ["VIEWS_RUN"]
supply_layer = os.environ["VIEWS_SUPPLY_LAYER"]
failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def box(shape):
    return (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# Abstract as written by write_abstract_lef
known = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN", "CLASS",
         "SIZE", "SYMMETRY", "ORIGIN", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS"}
text = open(raw_file).read()
pins = {}
obstructions = []
size = None
pin = None
in_obstruction = False
layer = None
for number, line in enumerate(text.splitlines(), 1):
    words = line.replace(";", " ").split()
    if not words or words[0].startswith("#"):
        continue
    key = words[0]
    if key not in known:
        check(False, f"line {number} of the abstract is parsed: {line.strip()}")
    elif key == "SIZE":
        size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    elif key == "PIN":
        pin = pins[words[1]] = {"direction": None, "use": None, "shapes": []}
    elif key == "OBS":
        in_obstruction = True
    elif key == "DIRECTION" and pin:
        pin["direction"] = words[1]
    elif key == "USE" and pin:
        pin["use"] = words[1]
    elif key == "LAYER":
        layer = words[1]
    elif key == "RECT":
        shape = (layer, *(round(float(value) * dbu) for value in words[1:5]))
        if pin:
            pin["shapes"].append(shape)
        elif in_obstruction:
            obstructions.append(shape)
        else:
            check(False, f"line {number} of the abstract lies in a pin or obstruction: {line.strip()}")
    elif key == "END" and pin and len(words) == 2:
        pin = None
    elif key == "END" and in_obstruction:
        in_obstruction = False

# Outline
check(size == (die.dx(), die.dy()) and (die.xMin(), die.yMin()) == (0, 0),
      f"size {um(size[0]) if size else '?'} x {um(size[1]) if size else '?'} um equals the die "
      f"{um(die.dx())} x {um(die.dy())} um at the origin")

# Signal pins: shapes as placed, each on one edge
edges = {}
misplaced = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    shapes = sorted(box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes())
    if name not in pins:
        check(False, f"signal pin {name} is in the abstract")
        misplaced += 1
        continue
    lef = pins.pop(name)
    if sorted(lef["shapes"]) != shapes or lef["direction"] != bterm.getIoType() or lef["use"] != bterm.getSigType():
        misplaced += 1
        check(False, f"signal pin {name} has the database's direction, use and shapes "
                     f"({lef['direction']} {lef['use']} {lef['shapes']} against {bterm.getIoType()} {bterm.getSigType()} {shapes})")
    for layer_name, x0, y0, x1, y1 in lef["shapes"]:
        touched = [edge for edge, hit in (("west", x0 == die.xMin()), ("east", x1 == die.xMax()),
                                          ("south", y0 == die.yMin()), ("north", y1 == die.yMax())) if hit]
        if len(touched) != 1:
            misplaced += 1
            check(False, f"signal pin {name} touches one die edge ({', '.join(touched) or 'none'})")
            continue
        key = (touched[0], layer_name)
        edges[key] = edges.get(key, 0) + 1
signals = sum(edges.values())
check(signals > 0 and not misplaced,
      f"{signals} signal pin shapes as placed: "
      + ", ".join(f"{count} {edge} on {layer_name}" for (edge, layer_name), count in sorted(edges.items())))

# Supply pins. A missing or different one is written again from the database's pins.
for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    shapes = sorted(box(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes())
    check(shapes and {shape[0] for shape in shapes} == {supply_layer},
          f"supply pin {name} in the database has {len(shapes)} shapes, all on {supply_layer}")
    lef = pins.pop(name, None)
    if lef and sorted(lef["shapes"]) == shapes and lef["use"] == bterm.getSigType():
        print(f"PASS supply pin {name} in the abstract as in the database, {len(shapes)} shapes on {supply_layer}")
        continue
    rects = "".join(f"        RECT  {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;\n" for _, x0, y0, x1, y1 in reversed(shapes))
    block_text = (f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {bterm.getSigType()} ;\n    PORT\n"
                  f"      LAYER {supply_layer} ;\n{rects}    END\n  END {name}\n")
    pattern = re.compile(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", re.M | re.S)
    if pattern.search(text):
        text = pattern.sub(lambda match: block_text, text)
    else:
        text = re.sub(rf"^(  OBS\n|END {re.escape(top)}\n)", lambda match: block_text + match.group(1), text, count=1, flags=re.M)
    print(f"FIXED supply pin {name} written from the database, {len(shapes)} shapes on {supply_layer}")
check(not pins, f"every pin of the abstract is a pin of the database ({', '.join(sorted(pins)) or 'no other'})")

# Routing layers of wires, supply straps and the placed cells and macros
used = set()
for net in block.getNets():
    for swire in net.getSWires():
        used |= {shape.getTechLayer().getName() for shape in swire.getWires() if not shape.isVia()}
    if net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (operation := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            used.add(decoder.getLayer().getName())
for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
    used |= {shape.getTechLayer().getName() for shape in master.getObstructions()}
    used |= {shape.getTechLayer().getName() for mterm in master.getMTerms() for mpin in mterm.getMPins()
             for shape in mpin.getGeometry()}
used = sorted((layer_name for layer_name in used if tech.findLayer(layer_name).getType() == "ROUTING"),
              key=lambda layer_name: tech.findLayer(layer_name).getRoutingLevel())

# Obstructions cover every shape of the block on each of those layers
bound = block.getBBox()
for layer_name in used:
    covered = any(shape[0] == layer_name and shape[1] <= bound.xMin() and shape[2] <= bound.yMin()
                  and shape[3] >= bound.xMax() and shape[4] >= bound.yMax() for shape in obstructions)
    check(covered, f"obstruction on {layer_name} covers the block's shapes "
                   f"({um(bound.xMin())} {um(bound.yMin())} {um(bound.xMax())} {um(bound.yMax())})")
others = sorted({shape[0] for shape in obstructions} - set(used))
print(f"INFO obstructions also on {', '.join(others) or 'no other layer'}")

if failures:
    print(f"{len(failures)} failures")
    sys.exit(1)
with open(out_file, "w") as lef:
    lef.write(f"# {top} abstract, written by flow/views.tcl and flow/views_lef.py for run {run}\n")
    lef.write(text)
