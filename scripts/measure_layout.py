# Floorplan and cell figures

import json
import os
import re
import sys

import odb

# Fill, tap, decap and end cells carry no logic and are left out of every cell figure
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Hold repair names each buffer it inserts "hold" and a number, at the top level (rsz makeUniqueInstName);
# the global-routing stage's own hold fixes name theirs scan_head_ or hold_residue_ and a number
# (flow/pbc_top/global_route.tcl)
HOLD_NAME = re.compile(r"^(hold|scan_head_|hold_residue_)\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or bool(PHYSICAL_NAMES.match(master.getName()))


def area_um2(master, unit):
    return master.getWidth() * master.getHeight() / unit / unit


def read_block(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def floorplan(block):
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    cells = macros = 0
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            macro_area += area_um2(master, unit)
        elif not is_physical(master):
            cells += 1
            cell_area += area_um2(master, unit)
    core_area = core.dx() * core.dy() / unit / unit
    if core_area <= 0:
        raise RuntimeError("the core area is empty")
    return {
        "die_width": die.dx() / unit,
        "die_height": die.dy() / unit,
        "core_width": core.dx() / unit,
        "core_height": core.dy() / unit,
        "cells": cells,
        "cell_area": cell_area,
        "macros": macros,
        "macro_area": macro_area,
        "core_area": core_area,
        "utilization_pct": 100.0 * (cell_area + macro_area) / core_area,
    }


def cells(block):
    unit = block.getDbUnitsPerMicron()
    count = slvt = 0
    area = 0.0
    hold_count = 0
    hold_area = 0.0
    odd_holds = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        count += 1
        area += area_um2(master, unit)
        if master.getName().endswith("_SL"):
            slvt += 1
        if HOLD_NAME.match(inst.getName()):
            if BUFFER_MASTER.match(master.getName()):
                hold_count += 1
                hold_area += area_um2(master, unit)
            else:
                odd_holds.append(f"{inst.getName()} ({master.getName()})")
    if odd_holds:
        raise RuntimeError("instances named like hold buffers are not buffers: " + ", ".join(odd_holds[:5]))
    if count == 0:
        raise RuntimeError("the database has no standard cells")

    # A built tree leaves clk driving only its root. No hold buffer after that means the naming rule has
    # stopped matching, since the SRAM inputs alone need thousands.
    clock = block.findBTerm("clk")
    if clock is None or clock.getNet() is None:
        raise RuntimeError("no clk port")
    if len(clock.getNet().getITerms()) < 10 and hold_count == 0:
        raise RuntimeError("the clock tree is built but no hold buffer matches the naming rule")
    return {
        "cells": count,
        "cell_area": area,
        "slvt": slvt,
        "slvt_pct": 100.0 * slvt / count,
        "hold_buffers": hold_count,
        "hold_area": hold_area,
        "hold_pct": 100.0 * hold_area / area,
    }


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("floorplan", "cells"):
        print("usage: openroad -python measure_layout.py floorplan|cells DATABASE OUT.json")
        sys.exit(2)
    kind, path, out = sys.argv[1:]
    print(f"Measure: {kind} figures of {path}")
    block = read_block(path)
    figures = floorplan(block) if kind == "floorplan" else cells(block)
    with open(out, "w") as handle:
        json.dump(figures, handle, indent=1)
    for name, value in figures.items():
        print(f"  {name} {value}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"MEASURE ERROR: {error}")
        sys.exit(1)
