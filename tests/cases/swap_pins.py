# Placed design with two south pins swapped

import sys

import odb

source, target = sys.argv[1:]
db = odb.dbDatabase.create()
db = odb.read_db(db, source)
block = db.getChip().getBlock()
first = block.findBTerm("vtx_data[0]")
second = block.findBTerm("vtx_data[1]")

# Rebuild each pin at the other's place
shapes = {}
for bterm in (first, second):
    bpin = bterm.getBPins()[0]
    shapes[bterm.getName()] = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    odb.dbBPin.destroy(bpin)
for bterm, other in ((first, second), (second, first)):
    bpin = odb.dbBPin.create(bterm)
    for layer, x1, y1, x2, y2 in shapes[other.getName()]:
        odb.dbBox.create(bpin, layer, x1, y1, x2, y2)
    bpin.setPlacementStatus("FIRM")
odb.write_db(db, target)
print(f"Swapped vtx_data[0] and vtx_data[1] into {target}")
