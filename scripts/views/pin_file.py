# Pin file of the block

import csv
import os
import sys

import odb

SIDES = ("S", "N", "W", "E")


# Leave through os._exit. openroad -python turns sys.exit(0) into status 1.
def leave(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    print(f"Views: {message}")
    leave(1)


def side_of(box, die):
    touching = [side for side, edge in (("S", box.yMin() == die.yMin()), ("N", box.yMax() == die.yMax()),
                                        ("W", box.xMin() == die.xMin()), ("E", box.xMax() == die.xMax())) if edge]
    return touching[0] if len(touching) == 1 else None


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python pin_file.py BLOCK.odb PINS.csv")
        leave(2)
    odb_path, out_path = sys.argv[1:]
    db = odb.read_db(odb.dbDatabase.create(), odb_path)
    if db is None or db.getChip() is None:
        fail(f"cannot read {odb_path}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Find each signal pin's edge and centre
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{bterm.getName()} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        side = side_of(box, die)
        if side is None:
            fail(f"{bterm.getName()} is not on exactly one edge of the die")
        x = (box.xMin() + box.xMax()) / 2 / unit
        y = (box.yMin() + box.yMax()) / 2 / unit
        rows.append((bterm.getName(), bterm.getIoType().lower(), side, box.getTechLayer().getName(), x, y))

    # Order each edge west to east, or south to north
    rows.sort(key=lambda row: (SIDES.index(row[2]), row[4] if row[2] in "SN" else row[5], row[0]))
    with open(out_path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["pin", "direction", "side", "layer", "x_um", "y_um"])
        for name, direction, side, layer, x, y in rows:
            writer.writerow([name, direction, side, layer, f"{x:.4f}", f"{y:.4f}"])
    counts = ", ".join(f"{sum(row[2] == side for row in rows)} {side}" for side in SIDES)
    print(f"Views: wrote {out_path}, {len(rows)} pins: {counts}")
    leave(0)


main()
