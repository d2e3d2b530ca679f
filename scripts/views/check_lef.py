# Abstract against the database and the pin file

import csv
import os
import sys

import odb

TOLERANCE_UM = 0.005
SIDES = {"S": "south", "N": "north", "W": "west", "E": "east"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL: " + message)
    return condition


# Leave through os._exit. openroad -python turns sys.exit(0) into status 1.
def finish():
    if failures:
        print(f"CHECK FAIL: {len(failures)} problem(s)")
    else:
        print("CHECK PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def stop(message):
    check(False, message)
    finish()


def read_block(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        stop(f"cannot read {path}")
    return db.getChip().getBlock()


def read_abstract(path):
    if not os.path.isfile(path):
        stop(f"no abstract {path}")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    lib = odb.read_lef(db, path)
    master = lib.findMaster("pbc_top") if lib is not None else None
    if master is None:
        stop(f"{path} has no macro pbc_top")
    return master, db.getTech().getDbUnitsPerMicron()


def microns(box, unit):
    return tuple(value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def centre(rect):
    return (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2


def near(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def side_of(rect, width, height):
    touching = [side for side, edge in (("S", abs(rect[1]) <= TOLERANCE_UM),
                                        ("N", abs(rect[3] - height) <= TOLERANCE_UM),
                                        ("W", abs(rect[0]) <= TOLERANCE_UM),
                                        ("E", abs(rect[2] - width) <= TOLERANCE_UM)) if edge]
    return touching[0] if len(touching) == 1 else None


def outline(master, lef_unit, block):
    print("Check: outline")
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    size = (master.getWidth() / lef_unit, master.getHeight() / lef_unit)
    expected = (die.dx() / unit, die.dy() / unit)
    check(master.getType() == "BLOCK", f"pbc_top is of class {master.getType()}, not BLOCK")
    check(near(size, expected), f"pbc_top is {size[0]} x {size[1]} um, not {expected[0]} x {expected[1]} as the die")
    check(list(master.getOrigin()) == [0, 0] and die.xMin() == 0 and die.yMin() == 0,
          "the abstract's origin is not the die's lower left corner")
    print(f"  {size[0]} x {size[1]} um")
    return size


def shapes(mterm, lef_unit):
    return [(box.getTechLayer().getName(), microns(box, lef_unit)) for mpin in mterm.getMPins()
            for box in mpin.getGeometry()]


def signal_pins(master, lef_unit, block):
    print("Check: signal pins against the database")
    unit = block.getDbUnitsPerMicron()
    found = 0
    expected = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLIES.values():
            continue
        name = bterm.getName()
        expected.add(name)
        mterm = master.findMTerm(name)
        if not check(mterm is not None, f"{name} is missing from the abstract"):
            continue
        check(mterm.getIoType() == bterm.getIoType(), f"{name} is {mterm.getIoType()} in the abstract, not {bterm.getIoType()}")
        check(mterm.getSigType() == "SIGNAL", f"{name} is of use {mterm.getSigType()}, not SIGNAL")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        lef = shapes(mterm, lef_unit)
        if not check(len(lef) == len(boxes) == 1, f"{name} has {len(lef)} shapes in the abstract and {len(boxes)} in the database, not one each"):
            continue
        layer, rect = lef[0]
        db_layer = boxes[0].getTechLayer().getName()
        db_centre = centre(microns(boxes[0], unit))
        check(layer == db_layer, f"{name} is on {layer} in the abstract, not on {db_layer}")
        lef_centre = centre(rect)
        if check(near(lef_centre, db_centre), f"{name} is at ({lef_centre[0]:.4f}, {lef_centre[1]:.4f}) in the abstract, "
                 f"not at ({db_centre[0]:.4f}, {db_centre[1]:.4f}) as in the database"):
            found += 1
    extra = sorted(mterm.getName() for mterm in master.getMTerms()
                   if mterm.getName() not in expected and mterm.getName() not in SUPPLIES)
    check(not extra, f"{len(extra)} pins of the abstract are not in the database: {' '.join(extra[:5])}")
    print(f"  {found} of {len(expected)} signal pins in place within {TOLERANCE_UM} um")


def supply_pins(master, lef_unit, block):
    print("Check: supply pins")
    unit = block.getDbUnitsPerMicron()
    for name, use in SUPPLIES.items():
        mterm = master.findMTerm(name)
        bterm = block.findBTerm(name)
        if not check(mterm is not None and bterm is not None, f"{name} is missing from the abstract or the database"):
            continue
        check(mterm.getSigType() == use, f"{name} is of use {mterm.getSigType()}, not {use}")
        lef = sorted(shapes(mterm, lef_unit))
        db = sorted((box.getTechLayer().getName(), microns(box, unit)) for bpin in bterm.getBPins() for box in bpin.getBoxes())
        matched = len(lef) == len(db) and all(a[0] == b[0] and near(a[1], b[1]) for a, b in zip(lef, db))
        check(matched, f"{name} has {len(lef)} shapes in the abstract that do not match its {len(db)} in the database")
        print(f"  {name}: USE {mterm.getSigType()}, {len(lef)} shapes on {' '.join(sorted({layer for layer, _ in lef}))}")


def used_layers(block):
    used = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    used.add(box.getTechLayer().getName())
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                used.add(decoder.getLayer().getName())
    return used


def obstructions(master, lef_unit, block):
    print("Check: obstructions over the used layers")
    used = used_layers(block)
    covered = {}
    for box in master.getObstructions():
        covered.setdefault(box.getTechLayer().getName(), []).append(microns(box, lef_unit))
    for layer in sorted(used):
        check(layer in covered, f"the abstract has no obstruction on {layer}, which the block uses")
    print(f"  used {' '.join(sorted(used))}; obstructed {' '.join(sorted(covered))}")

    # Count the signal pins that lie wholly under an obstruction of their own layer
    buried = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for layer, rect in shapes(mterm, lef_unit):
            if any(o[0] <= rect[0] and o[1] <= rect[1] and o[2] >= rect[2] and o[3] >= rect[3] for o in covered.get(layer, [])):
                buried += 1
                break
    if buried:
        print(f"  note: {buried} signal pins lie wholly under an obstruction of their own layer; the top reaches them from the edge")


def order(master, lef_unit, size, pin_path):
    print("Check: pin order along each edge against the pin file")
    if not os.path.isfile(pin_path):
        stop(f"no pin file {pin_path}")
    listed = {side: [] for side in SIDES}
    with open(pin_path, newline="") as file:
        for row in csv.DictReader(file):
            if not check(row.get("side") in SIDES, f"pin file: {row.get('pin')} has no side N, S, E or W"):
                continue
            listed[row["side"]].append(row["pin"])
    placed = {side: [] for side in SIDES}
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        lef = shapes(mterm, lef_unit)
        if not lef:
            continue
        rect = lef[0][1]
        side = side_of(rect, *size)
        if not check(side is not None, f"{mterm.getName()} is not on one edge of the abstract"):
            continue
        x, y = centre(rect)
        placed[side].append((x if side in "SN" else y, mterm.getName()))
    for side, word in SIDES.items():
        names = [name for _, name in sorted(placed[side])]
        if names == listed[side]:
            if names:
                print(f"  {word} edge: {len(names)} pins in the pin file's order")
            continue
        check(len(names) == len(listed[side]), f"{word} edge: {len(names)} pins in the abstract, {len(listed[side])} in the pin file")
        for position, (ours, theirs) in enumerate(zip(names, listed[side])):
            if ours != theirs:
                check(False, f"{word} edge: {ours} stands at place {position} where the pin file has {theirs}")
                break


def main():
    if len(sys.argv) != 4:
        print("usage: openroad -python check_lef.py ABSTRACT.lef BLOCK.odb PINS.csv")
        sys.stdout.flush()
        os._exit(2)
    lef_path, odb_path, pin_path = sys.argv[1:]
    print(f"Check: {lef_path} against {odb_path} and {pin_path}")
    block = read_block(odb_path)
    master, lef_unit = read_abstract(lef_path)
    size = outline(master, lef_unit, block)
    signal_pins(master, lef_unit, block)
    supply_pins(master, lef_unit, block)
    obstructions(master, lef_unit, block)
    order(master, lef_unit, size, pin_path)
    finish()


main()
