# Netlist against the database

import os
import sys

import odb
import openroad

MACROS = {"fakeram7_64x256": 12, "fakeram_32x46": 4, "fakeregfile_128x64": 2}
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}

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


def plain(name):
    return name.replace("\\", "")


def read_block(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        stop(f"cannot read {path}")
    return db.getChip().getBlock()


def read_netlist(path):
    print(f"Check: {path} links as pbc_top")
    if not os.path.isfile(path):
        stop(f"no netlist {path}")
    lefs = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    tech = openroad.Tech()
    tech.readLef(os.path.join(lefs, "asap7_tech_1x_201209.lef"))
    for name in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"] + [f"{macro}.lef" for macro in MACROS]:
        tech.readLef(os.path.join(lefs, name))
    design = openroad.Design(tech)
    try:
        design.readVerilog(path)
        design.link("pbc_top")
    except Exception as error:
        stop(f"{path} does not link: {error}")
    block = design.getBlock()
    if block is None or block.getName() != "pbc_top":
        stop(f"{path} does not link as pbc_top")
    print(f"  {len(block.getBTerms())} ports, {len(block.getInsts())} instances")
    return tech, design, block


def ports(netlist, block, supplies):
    print("Check: ports against the database")
    expected = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLIES and not supplies:
            continue
        expected[bterm.getName()] = bterm.getIoType()
    found = {bterm.getName(): bterm.getIoType() for bterm in netlist.getBTerms()}
    for name, direction in sorted(expected.items()):
        if check(name in found, f"port {name} of the database is missing"):
            check(found[name] == direction, f"port {name} is {found[name]}, not {direction}")
    extra = sorted(set(found) - set(expected))
    check(not extra, f"{len(extra)} ports are not in the database: {' '.join(extra[:5])}")
    print(f"  {len(set(expected) & set(found))} of {len(expected)} ports of the database")


def macros(netlist, block):
    print("Check: macros")
    expected = {plain(inst.getName()): inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    found = {plain(inst.getName()): inst.getMaster().getName() for inst in netlist.getInsts() if inst.getMaster().isBlock()}
    for name, master in sorted(expected.items()):
        if check(name in found, f"macro {name} ({master}) is missing"):
            check(found[name] == master, f"macro {name} is a {found[name]}, not a {master}")
    extra = sorted(set(found) - set(expected))
    check(not extra, f"{len(extra)} macros are not in the database: {' '.join(extra[:5])}")
    for master, count in MACROS.items():
        have = sum(1 for name in found.values() if name == master)
        check(have == count, f"{have} {master} macros, not {count}")
    print(f"  {len(found)} macros: " + ", ".join(f"{sum(1 for name in found.values() if name == master)} {master}" for master in MACROS))


def cells(netlist, block, supplies):
    print("Check: cells" + (" and their supplies" if supplies else " without fill, decaps and taps"))
    physical = sum(1 for inst in block.getInsts() if inst.getMaster().getType() in PHYSICAL)
    total = len(block.getInsts())
    found = len(netlist.getInsts())
    if supplies:
        check(found == total, f"{found} instances, not the {total} of the database")
        loose = 0
        for inst in netlist.getInsts():
            for iterm in inst.getITerms():
                use = iterm.getMTerm().getSigType()
                if use in SUPPLIES:
                    net = iterm.getNet()
                    if net is None or net.getName() != SUPPLIES[use]:
                        loose += 1
                        if loose <= 5:
                            check(False, f"{plain(inst.getName())}/{iterm.getMTerm().getName()} is not on {SUPPLIES[use]}")
        check(loose == 0, f"{loose} supply pins are off VDD and VSS")
    else:
        check(found == total - physical, f"{found} instances, not the {total - physical} logical cells of the database")
        kept = sum(1 for inst in netlist.getInsts() if inst.getMaster().getType() in PHYSICAL)
        check(kept == 0, f"{kept} fill, decap or tap cells are in the logical netlist")
    print(f"  {found} instances; the database has {total}, {physical} of them fill, decaps and taps")


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--supplies"]
    supplies = "--supplies" in sys.argv[1:]
    if len(arguments) != 2:
        print("usage: openroad -python check_netlist.py [--supplies] BLOCK.odb NETLIST.v")
        sys.stdout.flush()
        os._exit(2)
    odb_path, netlist_path = arguments
    block = read_block(odb_path)
    # Keep the tech and design, whose release empties the block
    tech, design, netlist = read_netlist(netlist_path)
    ports(netlist, block, supplies)
    macros(netlist, block)
    cells(netlist, block, supplies)
    finish()


main()
