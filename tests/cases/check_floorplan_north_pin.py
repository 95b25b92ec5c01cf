"""Bad input for check_floorplan: the placed database with hit_valid moved onto the north edge."""
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
die = block.getDieArea()
layer = db.getTech().findLayer("M5")

bterm = block.findBTerm("hit_valid")
for pin in bterm.getBPins():
    odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
centre = (die.xMin() + die.xMax()) // 2
odb.dbBox_create(pin, layer, centre - layer.getWidth() // 2, die.yMax() - 200, centre + layer.getWidth() // 2, die.yMax())
pin.setPlacementStatus("FIRM")
odb.write_db(db, target)
