# Cell mixes that miss the SLVT and hold buffer targets

import os
import re
import sys

import odb

source, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)


def read(path):
    db = odb.dbDatabase.create()
    return odb.read_db(db, path)


def logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() == "CORE" and not re.match(r"(FILLER|DECAP|TAPCELL)", master.getName())


# Swap every third LVT logic cell to its SLVT twin
db = read(source)
block = db.getChip().getBlock()
swapped = 0
for number, inst in enumerate(inst for inst in block.getInsts() if logic(inst) and inst.getMaster().getName().endswith("_L")):
    twin = db.findMaster(inst.getMaster().getName()[:-2] + "_SL")
    if number % 3 == 0 and twin is not None and inst.swapMaster(twin):
        swapped += 1
odb.write_db(db, os.path.join(folder, "slvt_cells.odb"))
print(f"Wrote slvt_cells.odb with {swapped} cells swapped to SLVT")

# Add buffers named as hold repair names them, ten points of the cell area
db = read(source)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
master = db.findMaster("BUFx4_ASAP7_75t_L")
area = 0.0
hold = 0.0
numbers = [0]
for inst in block.getInsts():
    if logic(inst) or inst.getMaster().getType().startswith("CORE_TIE"):
        size = inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit / unit
        area += size
        match = re.fullmatch(r"hold(\d+)", inst.getName())
        if match:
            hold += size
            numbers.append(int(match.group(1)))
size = master.getWidth() * master.getHeight() / unit / unit
core = block.getCoreArea()
number = max(numbers) + 1
added = 0
share = hold / area + 0.10
while hold < share * area:
    inst = odb.dbInst.create(block, master, f"hold{number}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")
    hold += size
    area += size
    number += 1
    added += 1
odb.write_db(db, os.path.join(folder, "hold_buffers.odb"))
print(f"Wrote hold_buffers.odb with {added} more buffers named hold<N>")

# Rename the hold buffers as another release of the resizer might
db = read(source)
block = db.getChip().getBlock()
renamed = 0
for inst in list(block.getInsts()):
    match = re.fullmatch(r"hold(\d+)", inst.getName())
    if match:
        inst.rename(f"hold_buffer_{match.group(1)}")
        renamed += 1
odb.write_db(db, os.path.join(folder, "renamed_holds.odb"))
print(f"Wrote renamed_holds.odb with {renamed} hold buffers renamed hold_buffer_<N>")
