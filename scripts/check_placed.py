# Floorplan and scan targets of the placed design

import re
import sys

import odb

SOUTH_IN = ["vtx_data", "vtx_last", "vtx_valid", "axi_awready", "axi_wready", "axi_bresp", "axi_bvalid", "desc_ready"]
SOUTH_OUT = ["vtx_ready", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awvalid", "axi_wdata",
             "axi_wstrb", "axi_wlast", "axi_wvalid", "axi_bready", "desc_data", "desc_valid"]
NORTH = ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data", "ring_out_valid",
         "ring_out_data", "scan_en", "scan_in", "scan_out"]
STAGED_ORIENT = {(0, 0): "MY", (0, 1): "R0", (1, 0): "R180", (1, 1): "MX"}
CHAINS = 8

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL: " + message)
    return condition


def finish():
    if failures:
        print(f"CHECK FAIL: {len(failures)} problem(s)")
        sys.exit(1)
    print("CHECK PASS")
    sys.exit(0)


def read_block(path):
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, path)
    except Exception as error:
        check(False, f"cannot read {path}: {error}")
        finish()
    if db is None or db.getChip() is None:
        check(False, f"cannot read {path}")
        finish()
    return db.getChip().getBlock()


def read_settings(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        check(False, f"cannot read {path}: {error}")
        finish()
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def index(name, scope):
    match = re.search(scope + r"\[(\d+)\]", name.replace("\\", ""))
    if not match:
        check(False, f"{name} has no {scope} index")
        return -1
    return int(match.group(1))


def bits(block, names):
    found = []
    for name in names:
        matches = []
        for bterm in block.getBTerms():
            match = re.fullmatch(re.escape(name) + r"(\[(\d+)\])?", bterm.getName())
            if match:
                matches.append((int(match.group(2) or 0), bterm))
        check(matches, f"no port {name}")
        found += [bterm for _, bterm in sorted(matches, key=lambda item: item[0])]
    return found


def centre_x(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def outline(block, settings):
    print("Check: outline and utilization at the floorplan")
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dx() / die.dy()
    check(abs(ratio - 2.0) < 0.01, f"die is {ratio:.3f}:1, not 2:1 with its long side south")
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_physical(master):
            area += master.getWidth() * master.getHeight()
    utilization = 100.0 * area / (core.dx() * core.dy())
    target = float(settings.get("PBC_UTILIZATION", "nan"))
    check(abs(utilization - 54.0) <= 1.0 and abs(target - 54.0) < 1e-9,
          f"utilization {utilization:.2f}% (setting {target}) is not 54% within a point")
    unit = block.getDbUnitsPerMicron()
    print(f"  die {die.dx() / unit:.2f} x {die.dy() / unit:.2f} um, core {core.dx() / unit:.2f} x "
          f"{core.dy() / unit:.2f} um, utilization {utilization:.2f}%")


def macros(block, settings):
    print("Check: macro orientations and keep-outs")
    unit = block.getDbUnitsPerMicron()
    halo = round(float(settings.get("PBC_MACRO_HALO", "0")) * unit)
    check(halo > 0, "no macro halo is set")
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(found) == 18, f"{len(found)} macros, not 18")
    clocks = {}
    for inst in found:
        name = inst.getName()
        master = inst.getMaster().getName()
        orient = inst.getOrient()
        if master == "fakeram7_64x256":
            bank, half, beat = index(name, "g_bank"), index(name, "g_half"), index(name, "g_beat")
            check(orient == STAGED_ORIENT.get((bank, half)), f"{name} is {orient}, not {STAGED_ORIENT.get((bank, half))}")
            clock = inst.findITerm("clk").getBBox()
            clocks.setdefault(beat, []).append(((clock.xMin() + clock.xMax()) / 2, (clock.yMin() + clock.yMax()) / 2))
        elif master == "fakeram_32x46":
            expected = ("R0", "MY")[index(name, "g_way") % 2]
            check(orient == expected, f"{name} is {orient}, not {expected}")
        elif master == "fakeregfile_128x64":
            expected = ("R0", "MY")[index(name, "g_half")]
            check(orient == expected, f"{name} is {orient}, not {expected}")
        else:
            check(False, f"{name} is an unexpected macro {master}")
        box = inst.getHalo()
        check(box is not None and min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) >= halo,
              f"{name} has no keep-out halo of {halo / unit} um")
        keep = inst.getBBox()
        for row in block.getRows():
            rbox = row.getBBox()
            gap_x = max(keep.xMin() - rbox.xMax(), rbox.xMin() - keep.xMax())
            gap_y = max(keep.yMin() - rbox.yMax(), rbox.yMin() - keep.yMax())
            if gap_x < halo and gap_y < halo:
                check(False, f"row {row.getName()} enters the keep-out of {name}")
                break
    channel = 20.0 * unit
    for beat, pins in sorted(clocks.items()):
        xs = [x for x, _ in pins]
        ys = [y for _, y in pins]
        check(len(pins) == 4 and max(xs) - min(xs) <= channel + unit and max(ys) - min(ys) <= unit,
              f"the clock pins of beat {beat} do not meet at its channel")
    short = [row for row in block.getRows() if row.getBBox().dx() < 14 * unit]
    check(not short, f"{len(short)} rows are shorter than a tap row")
    print(f"  {len(found)} macros, clock pins of {len(clocks)} clusters at their channels")


def pins(block):
    print("Check: pin sides and south order")
    die = block.getDieArea()
    south = bits(block, SOUTH_IN) + bits(block, SOUTH_OUT)
    check(len(bits(block, SOUTH_IN)) == 264 and len(bits(block, SOUTH_OUT)) == 411,
          "the south edge does not carry 264 inputs and 411 outputs")
    north = bits(block, NORTH)
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check(len(south) + len(north) == len(signals), "some ports are on neither list")
    for bterm in south + north:
        bpins = bterm.getBPins()
        if not check(bpins and bpins[0].getPlacementStatus() != "NONE", f"{bterm.getName()} is not placed"):
            continue
        box = bpins[0].getBBox()
        if bterm in north:
            check(box.yMax() == die.yMax(), f"{bterm.getName()} is not on the north edge")
        else:
            check(box.yMin() == die.yMin(), f"{bterm.getName()} is not on the south edge")
    for west, east in zip(south, south[1:]):
        check(centre_x(west) < centre_x(east), f"{west.getName()} is not west of {east.getName()}")
    clock = centre_x(block.findBTerm("clk"))
    check(abs(clock - (die.xMin() + die.xMax()) / 2) < 5 * block.getDbUnitsPerMicron(),
          "clk is not at the middle of the north edge")
    print(f"  {len(south)} south and {len(north)} north pins")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_source(term):
    net = term.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        out = driver(net)
        if out is None:
            return None
        inst = out.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def follow(net, depth=0):
    """The next scan flop or lockup latch behind a net, through buffers and inverters, or the scan output."""
    for term in net.getITerms():
        inst = term.getInst()
        master = inst.getMaster().getName()
        name = term.getMTerm().getName()
        if name == "SI" and master.startswith("SDFH"):
            return "flop", inst, None
        if name == "D" and master.startswith("DLL"):
            return "latch", inst, None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            return None, None, bterm.getName()
    if depth < 16:
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    kind, found, end = follow(out, depth + 1)
                    if kind is not None or end is not None:
                        return kind, found, end
    return None, None, None


def chains(block):
    print("Check: scan chains")
    lengths = []
    stitched = set()
    for chain in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if not check(bterm is not None and bterm.getNet() is not None, f"scan_in[{chain}] is unconnected"):
            continue
        net = bterm.getNet()
        flops = []
        previous = None
        latched = False
        end = None
        while net is not None:
            kind, inst, end = follow(net)
            if kind is None:
                break
            if kind == "flop":
                source = clock_source(inst.findITerm("CLK"))
                if previous is not None and source != previous:
                    check(latched, f"chain {chain} passes from {previous} to {source} at {inst.getName()} without a lockup latch")
                previous = source
                latched = False
                flops.append(inst)
                stitched.add(inst.getName())
                net = inst.findITerm("QN").getNet()
            else:
                check(clock_source(inst.findITerm("CLK")) == previous, f"lockup latch {inst.getName()} is not on its source clock")
                latched = True
                net = inst.findITerm("Q").getNet()
        check(end == f"scan_out[{chain}]", f"chain {chain} does not end at scan_out[{chain}]")
        if flops:
            last = flops[-1].getName().replace("\\", "")
            check(not re.search(r"_sync\.stage1", last), f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(len(flops))
        print(f"  chain {chain}: {len(flops)} flops")
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    check(len(stitched) == len(scan), f"{len(scan) - len(stitched)} scan flops are on no chain")
    plain = [inst for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(all(inst.getMaster().getName().startswith("DFFASRHQN") for inst in plain) and len(plain) == 4,
          f"{len(plain)} flops are off the chains, not the four reset synchronizer flops")
    if check(len(lengths) == CHAINS and min(lengths) > 0, "fewer than eight chains"):
        check(max(lengths) <= 1.1 * min(lengths), f"chains of {min(lengths)} to {max(lengths)} flops are not balanced within 10%")


def layers(block, settings):
    print("Check: routing layers")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), "MIN_ROUTING_LAYER is not M1 or M2")
    tech = block.getTech()
    top = tech.findLayer("M7").getRoutingLevel()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() not in ("POWER", "GROUND"):
                    check(layer.getRoutingLevel() <= top, f"{bterm.getName()} has a pin on {layer.getName()}")
    for net in ("VDD", "VSS"):
        bterm = block.findBTerm(net)
        if check(bterm is not None, f"no {net} pin"):
            names = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            check(names == {"M9"}, f"{net} pins are on {sorted(names)}, not on the M9 straps")


def main():
    if len(sys.argv) != 4:
        print("usage: openroad -python check_placed.py FLOORPLAN.odb PLACED.odb config.mk")
        sys.exit(2)
    floorplan_path, placed_path, config_path = sys.argv[1:]
    settings = read_settings(config_path)
    print(f"Check: {floorplan_path}")
    outline(read_block(floorplan_path), settings)
    print(f"Check: {placed_path}")
    placed = read_block(placed_path)
    macros(placed, settings)
    pins(placed)
    chains(placed)
    layers(placed, settings)
    finish()


main()
