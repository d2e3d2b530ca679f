#!/usr/bin/env python3
# Hold buffer breakdown
import argparse
import ast
import collections
import json
import os
import re
import sys

import gatesim
import scan_sim
from gatesim import CheckError, say

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
RULES = ("HOLD_NAME", "BUFFER_MASTER", "PHYSICAL_TYPES", "PHYSICAL_NAMES")

# ASAP7 names every flop, latch and clock gate with one of these prefixes
SEQUENTIAL_MASTER = re.compile(r"^(DFF|DFH|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^D[HL]L")
STAGE_BEAT = re.compile(r"\.g_beat\[(\d+)\]\.")
SRAM_GROUPS = {"fakeram_32x46": "dedupe tag RAMs", "fakeregfile_128x64": "index register files"}

CLASS_ORDER = ("scan inputs in shift", "input ports", "SRAM inputs", "output ports", "register to register")


def layout_rules():
    """Hold buffer and cell rules of measure_layout.py"""
    # Read them from its source, since importing it needs OpenROAD's odb module
    path = os.path.join(SCRIPTS, "measure_layout.py")
    if not os.path.isfile(path):
        raise CheckError(f"no {path}, which holds the hold buffer naming rule")
    found = {}
    for node in ast.parse(open(path).read(), path).body:
        if not (isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name)):
            continue
        name = node.targets[0].id
        if name not in RULES:
            continue
        value = node.value
        if isinstance(value, ast.Call) and getattr(value.func, "attr", "") == "compile" and len(value.args) == 1:
            found[name] = re.compile(ast.literal_eval(value.args[0]))
        else:
            found[name] = ast.literal_eval(value)
    missing = [name for name in RULES if name not in found]
    if missing:
        raise CheckError(f"{path} no longer defines {', '.join(missing)}")
    return found


class Library:
    """Sizes, classes and pin directions from LEF"""

    def __init__(self, folder, rules):
        if not os.path.isdir(folder):
            raise CheckError(f"no LEF folder {folder}")
        self.rules = rules
        self.masters = {}
        self.conflicts = set()
        files = sorted(name for name in os.listdir(folder) if name.endswith(".lef"))
        for name in files:
            self.read(os.path.join(folder, name))
        if not self.masters:
            raise CheckError(f"no MACRO in the LEF files of {folder}")
        say(f"LEF: {len(self.masters)} cells and macros from {len(files)} files in {folder}")

    def read(self, path):
        master = None
        pin = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": None, "inputs": set(), "outputs": set()}
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = "_".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read the size line: {line.strip()}")
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                master["outputs" if words[1] in ("OUTPUT", "INOUT") else "inputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master["name"]:
                    self.add(master, path)
                    master = None
                elif words[1] == pin:
                    pin = None

    def add(self, master, path):
        if master["size"] is None:
            raise CheckError(f"{path}: {master['name']} has no SIZE")
        known = self.masters.get(master["name"])
        if known and (known["size"] != master["size"] or known["outputs"] != master["outputs"]):
            self.conflicts.add(master["name"])
        self.masters.setdefault(master["name"], master)

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f"no LEF macro for the cell {name}")
        if name in self.conflicts:
            raise CheckError(f"the LEF files define {name} twice with different sizes or pins")
        return self.masters[name]

    def area(self, name):
        width, height = self.master(name)["size"]
        return width * height

    def is_macro(self, name):
        return self.master(name)["class"] == "BLOCK"

    def is_physical(self, name):
        master = self.master(name)
        return master["class"] in self.rules["PHYSICAL_TYPES"] or bool(self.rules["PHYSICAL_NAMES"].match(name))

    def outputs(self):
        return {name: master["outputs"] for name, master in self.masters.items() if name not in self.conflicts}


def read_netlist(path, library):
    say(f"Netlist: reading {path}")
    netlist = gatesim.Netlist(path, library.outputs())
    for master in set(netlist.cells.values()):
        library.master(master)
    say(f"Netlist: {len(netlist.cells)} instances, {len(netlist.driver)} driven nets, {len(netlist.assigns)} assigns")
    return netlist


def sram_group(netlist, instance):
    master = netlist.cells[instance]
    if master in SRAM_GROUPS:
        return SRAM_GROUPS[master]
    beat = STAGE_BEAT.search(instance)
    if beat is None:
        raise CheckError(f"macro {instance} ({master}) belongs to no SRAM group: no stage beat in its name")
    return f"stage buffer g_beat[{beat.group(1)}]"


class Tracer:
    """Endpoints and roots of hold buffer chains"""

    def __init__(self, netlist, library, rules):
        self.netlist = netlist
        self.library = library
        self.hold_name = rules["HOLD_NAME"]
        self.buffer_master = rules["BUFFER_MASTER"]
        self.memo = {}
        self.lockups = self.chain_latches()

    def single_input(self, instance):
        known = self.library.master(self.netlist.cells[instance])["inputs"]
        inputs = [pin for pin in self.netlist.pins[instance] if pin in known]
        return self.netlist.net(instance, inputs[0]) if len(inputs) == 1 else None

    def chain_latches(self):
        """Lockup latches of the scan chains"""
        latches = set()
        for instance, master in self.netlist.cells.items():
            if LATCH.match(master):
                output = self.netlist.net(instance, "Q")
                if output and any(kind == "flop" for kind, _, _ in scan_sim.scan_loads(self.netlist, output)):
                    latches.add(instance)
        return latches

    def load_labels(self, instance, pin):
        """Endpoint labels of one load, None through a cell"""
        if instance == "port":
            return {"output port"}
        master = self.netlist.cells[instance]
        if self.library.is_macro(master):
            return {"SRAM:" + sram_group(self.netlist, instance)}
        if SEQUENTIAL_MASTER.match(master):
            if SCAN_FLOP.match(master) and pin == "SI":
                return {"scan input"}
            if instance in self.lockups and pin == "D":
                return {"scan input"}
            return {"register"}
        return None

    def endpoints(self, start):
        """Endpoint labels behind a net"""
        if start in self.memo:
            return self.memo[start]
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.memo:
                continue
            following = []
            labels = set()
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "assign":
                    following.append(self.netlist.assigns[pin][0])
                    continue
                found = self.load_labels(instance, pin)
                if found is not None:
                    labels |= found
                    continue
                for output in self.library.master(self.netlist.cells[instance])["outputs"]:
                    following.extend(self.netlist.pins[instance].get(output, []))
            if not expanded:
                open_nets.add(net)
                stack.append((net, True))
                for next_net in following:
                    if next_net in open_nets and next_net not in self.memo:
                        raise CheckError(f"combinational loop through {next_net}")
                    if next_net not in self.memo:
                        stack.append((next_net, False))
                continue
            for next_net in following:
                labels |= self.memo[next_net]
            self.memo[net] = frozenset(labels)
            open_nets.discard(net)
        return self.memo[start]

    def root(self, instance):
        """First driver before a run of hold buffers"""
        net = self.single_input(instance)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise CheckError(f"the input of the hold buffers before {instance} has no driver")
            source, pin = driver
            if source == "port":
                return ("port", pin)
            if source == "assign":
                net = self.netlist.assigns[pin][1]
                continue
            if self.hold_name.match(source):
                net = self.single_input(source)
                continue
            before = self.single_input(source)
            if self.buffer_master.match(self.netlist.cells[source]) and before is not None \
                    and (self.netlist.driver.get(before) or ("",))[0] == "port":
                return ("port buffer", self.netlist.driver[before][1])
            return ("cell", source)
        raise CheckError(f"the hold buffers before {instance} form a loop or have no input")


def classify(labels, root):
    """Class and subclass, by priority"""
    srams = sorted(label[len("SRAM:"):] for label in labels if label.startswith("SRAM:"))
    if "scan input" in labels:
        only = labels == {"scan input"}
        return "scan inputs in shift", "scan inputs only" if only else "scan inputs and function logic"
    if root[0] in ("port", "port buffer"):
        return "input ports", re.sub(r"\[\d+\]$", "", root[1])
    if srams:
        return "SRAM inputs", srams[0] if len(srams) == 1 else "several SRAM groups"
    if "output port" in labels:
        return "output ports", "output ports"
    return "register to register", "function mode"


def clock_driver(netlist, instance):
    net = netlist.net(instance, "CLK")
    driver = netlist.driver.get(net) if net else None
    if driver is None:
        return net, "none"
    source = driver[0]
    if source == "port":
        return net, "port"
    if netlist.cells[source].startswith("ICG"):
        return net, "gate copy"
    if source.startswith("clk_group_"):
        return net, "group buffer"
    if source.startswith("clkbuf_"):
        return net, "tree buffer"
    return net, "other cell"


def chain_links(netlist, hold_name):
    """Links of every scan chain with their hold buffers"""
    links = []
    owner = {}
    for chain in range(scan_sim.CHAINS):
        errors = []
        traced = scan_sim.trace_chain(netlist, chain, owner, errors)
        if traced is None:
            raise CheckError(f"scan chain {chain} does not trace: {'; '.join(errors)}")
        elements = [name for kind, name in traced[0]]
        stops = [("port", f"scan_in[{chain}]")] + [("cell", name) for name in elements] \
            + [("port", f"scan_out[{chain}]")]
        for source, target in zip(stops, stops[1:]):
            links.append((chain, source, target, link_holds(netlist, hold_name, source, target)))
    return links


def link_holds(netlist, hold_name, source, target):
    """Hold buffers back from one scan input"""
    if target[0] == "port":
        net = target[1]
    else:
        master = netlist.cells[target[1]]
        net = netlist.net(target[1], "SI" if SCAN_FLOP.match(master) else "D")
    holds = []
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"scan link to {target[1]}: net {net} has no driver")
        instance, pin = driver
        if instance == "assign":
            net = netlist.assigns[pin][1]
            continue
        if instance != "port" and gatesim.is_buffer(netlist.cells[instance]):
            if hold_name.match(instance):
                holds.append(instance)
            net = netlist.net(instance, "A")
            continue
        reached = pin if instance == "port" else instance
        if (source[0] == "port") != (instance == "port") or reached != source[1]:
            raise CheckError(f"scan link to {target[1]} starts at {reached}, not at {source[1]}")
        return holds


def merged_links(links, netlist):
    """Flop to flop links through lockup latches"""
    merged = []
    carried = []
    for chain, source, target, holds in links:
        if carried:
            source = carried[0]
            holds = carried[1] + holds
            carried = []
        if target[0] == "cell" and LATCH.match(netlist.cells[target[1]]):
            carried = [source, holds]
            continue
        merged.append((chain, source, target, holds))
    if carried:
        raise CheckError(f"the chain ends at the lockup latch after {carried[0][1]}")
    return merged


def link_table(links, netlist, scan_class):
    """Links by hold buffers and by clock drivers"""
    bins = ("0", "1", "2", "3 or more")
    by_holds = collections.Counter()
    by_clock = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    on_links = set()
    ports = [0, 0]
    for _, source, target, holds in merged_links(links, netlist):
        on_links.update(holds)
        if source[0] == "port" or target[0] == "port":
            ports[0] += 1
            ports[1] += len(holds)
            continue
        by_holds[bins[min(len(holds), 3)]] += 1
        source_net, source_kind = clock_driver(netlist, source[1])
        target_net, target_kind = clock_driver(netlist, target[1])
        if source_net == target_net:
            keys = ["same local clock driver"]
        else:
            keys = ["different local clock drivers", f"  {source_kind} to {target_kind}"]
        for key in keys:
            by_clock[key][0] += 1
            by_clock[key][1] += len(holds)
            by_clock[key][2][bins[min(len(holds), 3)]] += 1

    # Write the two tables
    lines = ["", "Scan chain links from flop to flop (a link through a lockup latch counts as one)",
             f"{'hold buffers on the link':<34} {'links':>7}"]
    for label in bins:
        lines.append(f"{label:<34} {by_holds[label]:>7}")
    lines.append(f"{'all links between flops':<34} {sum(by_holds.values()):>7}")
    lines.append(f"{'links from scan_in or to scan_out':<34} {ports[0]:>7}   {ports[1]} hold buffers")
    lines += ["", f"{'ends of the link':<40} {'links':>7} {'buffers':>8} {'0':>7} {'1':>7} {'2':>7} {'3+':>7}"]
    for key in ["same local clock driver", "different local clock drivers"] + \
            sorted(key for key in by_clock if key.startswith("  ")):
        count, buffers, spread = by_clock[key]
        lines.append(f"{key:<40} {count:>7} {buffers:>8} " + " ".join(f"{spread[label]:>7}" for label in bins))
    scan_buffers = set(scan_class)
    lines.append(f"Scan class buffers on a chain link: {len(scan_buffers & on_links)} of {len(scan_buffers)}. "
                 f"Hold buffers on chain links outside the scan class: {len(on_links - scan_buffers)}.")
    lines.append("A local clock driver is the driver of the net on the flop's CLK pin: a group buffer (clk_group_*), "
                 "a gate copy (ICG), a tree buffer (clkbuf_*) or another cell.")
    return lines


def breakdown(arguments):
    rules = layout_rules()
    library = Library(arguments.lef_dir, rules)
    netlist = read_netlist(arguments.netlist, library)

    # Count the standard cells and the hold buffers
    cell_count = 0
    cell_area = 0.0
    holds = []
    odd = []
    for instance, master in netlist.cells.items():
        if library.is_macro(master) or library.is_physical(master):
            continue
        cell_count += 1
        cell_area += library.area(master)
        if rules["HOLD_NAME"].match(instance):
            (holds if rules["BUFFER_MASTER"].match(master) else odd).append(instance)
    if odd:
        raise CheckError(f"instances named like hold buffers are not buffers: {', '.join(odd[:5])}")
    if not holds:
        raise CheckError("no hold buffer matches the naming rule")
    hold_area = sum(library.area(netlist.cells[instance]) for instance in holds)
    say(f"Cells: {cell_count} standard cells of {cell_area:.2f} um2, {len(holds)} hold buffers of {hold_area:.2f} um2")

    # Compare the cell area with the sign-off report's
    if arguments.report:
        figures = read_report(arguments.report)
        if abs(figures["cell_area_um2"] - cell_area) > 0.01:
            raise CheckError(f"the cell area is {cell_area:.3f} um2, "
                             f"the report's cell_area_um2 {figures['cell_area_um2']:.3f}")
        say(f"Report: cell area {figures['cell_area_um2']:.3f} um2 agrees")

    # Trace each hold buffer to its endpoints and its root
    tracer = Tracer(netlist, library, rules)
    say(f"Trace: {len(tracer.lockups)} lockup latches, then {len(holds)} hold buffers to their endpoints")
    labels = {}
    for instance in holds:
        outputs = [net for pin in library.master(netlist.cells[instance])["outputs"]
                   for net in netlist.pins[instance].get(pin, [])]
        if len(outputs) != 1:
            raise CheckError(f"hold buffer {instance} has {len(outputs)} output nets, not one")
        labels[instance] = tracer.endpoints(outputs[0])
    dangling = [instance for instance in holds if not labels[instance]]
    if dangling:
        raise CheckError(f"{len(dangling)} hold buffers reach no register, macro or port: {', '.join(dangling[:5])}")
    classes = collections.defaultdict(list)
    for instance in holds:
        classes[classify(labels[instance], tracer.root(instance))].append(instance)

    # Tabulate by class and subclass
    lines = [f"Hold buffers of {arguments.netlist}", "",
             f"{'class':<28} {'subclass':<34} {'count':>7} {'area um2':>10} {'of holds':>9} {'of cells':>9}"]
    for name in CLASS_ORDER:
        members = [(subclass, classes[(name, subclass)]) for (group, subclass) in sorted(classes) if group == name]
        count = sum(len(found) for _, found in members)
        area = sum(library.area(netlist.cells[instance]) for _, found in members for instance in found)
        lines.append(f"{name:<28} {'':<34} {count:>7} {area:>10.2f} {100 * count / len(holds):>8.2f}% "
                     f"{100 * area / cell_area:>8.2f}%")
        for subclass, found in members:
            area = sum(library.area(netlist.cells[instance]) for instance in found)
            lines.append(f"{'':<28} {subclass:<34} {len(found):>7} {area:>10.2f} "
                         f"{100 * len(found) / len(holds):>8.2f}% {100 * area / cell_area:>8.2f}%")
    lines.append(f"{'all hold buffers':<28} {'':<34} {len(holds):>7} {hold_area:>10.2f} {100.0:>8.2f}% "
                 f"{100 * hold_area / cell_area:>8.2f}%")
    lines += ["", f"Hold buffer share of the standard cell area: {hold_area:.2f} of {cell_area:.2f} um2, "
              f"{100 * hold_area / cell_area:.2f} % ({len(holds)} of {cell_count} cells)",
              "Standard cells are all cells of the netlist but the macros and the fill, decap, tap and end cells. "
              "Tie cells count. Areas are the LEF sizes.",
              "A buffer's class is the first that fits, in the order of the table. Its chain is followed through hold "
              "buffers and combinational cells to registers, macros and ports."]

    # Count the hold buffers on each scan chain link
    say("Trace: scan chains and their links")
    scan_class = [instance for (name, _), found in classes.items() if name == CLASS_ORDER[0] for instance in found]
    lines += link_table(chain_links(netlist, rules["HOLD_NAME"]), netlist, scan_class)
    return lines


def read_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"no report {path}")
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}")
    for name in ("cell_area_um2",):
        if not isinstance(figures.get(name), (int, float)):
            raise CheckError(f"{path} has no figure {name}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a final netlist by the endpoints they fix")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--report", help="sign-off report.json whose cell area must agree")
    parser.add_argument("--out", help="file for the tables")
    arguments = parser.parse_args()
    say(f"Breakdown: hold buffers of {arguments.netlist}")
    try:
        lines = breakdown(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        print(f"FAIL: the breakdown stopped on {type(error).__name__}: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        open(arguments.out, "w").write(text)
        say(f"Breakdown: tables written to {arguments.out}")
    say("BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
