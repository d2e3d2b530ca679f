# Floorplans that miss the outline targets

import os
import sys

import odb

source, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)


def read(path):
    db = odb.dbDatabase.create()
    return odb.read_db(db, path)


# Remove one staged macro, about 2.8 points of utilization
db = read(source)
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
name = macro.getName()
odb.dbInst.destroy(macro)
odb.write_db(db, os.path.join(folder, "missing_macro.odb"))
print(f"Wrote missing_macro.odb without {name}")

# Make the die square, keeping the core
db = read(source)
block = db.getChip().getBlock()
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx()))
odb.write_db(db, os.path.join(folder, "square_die.odb"))
print(f"Wrote square_die.odb with a die of {die.dx()} x {die.dx()} units")
