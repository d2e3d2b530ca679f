#!/usr/bin/env python3
# Power breakdown
import argparse
import collections
import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib

import scan_sim
from breakdown_hold import Library, layout_rules, read_netlist
from gatesim import CheckError, say

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
PARTS = ("internal", "switching", "leakage")
REGISTER_MASTER = re.compile(r"^(DFF|DFH|SDF|DHL|DLL)")
UNIT_NAME = re.compile(r"^(u_\w+)\.")

# The report keeps its figures unrounded, so a sum here can differ from it only by the order of adding
TOLERANCE_MW = 0.0005

# Clock cells by level. The first match counts, so the split buffers come before the other tree buffers.
LEVELS = (
    ("root", "root buffers clk_trunk_root, clk_spine_root", re.compile(r"^clk_(trunk|spine)_root$")),
    ("leaf", "split buffers clkbuf_split*", re.compile(r"^clkbuf_split")),
    ("spine and trunk", "tree buffers clkbuf_*", re.compile(r"^clkbuf_")),
    ("spine and trunk", "SRAM taps clk_tap_*", re.compile(r"^clk_tap_")),
    ("spine and trunk", "tree dummy loads clkload*", re.compile(r"^clkload\d+$")),
    ("spine and trunk", "repair buffers max_length*, wire*", re.compile(r"^(max_length|wire)\d+$")),
    ("clock gate copies", "ICG cells", None),
    ("leaf", "group buffers clk_group_*", re.compile(r"^clk_group_\d+$")),
    ("leaf", "pad buffers clk_pad_*", re.compile(r"^clk_pad_\d+$")),
)
LEVEL_ORDER = ("root", "spine and trunk", "clock gate copies", "leaf", "other clock cells")

# Instances without a unit prefix, by the tool that named them
FAMILIES = (
    ("synthesized cells without a unit name", re.compile(r"^_\d+_(_\d+)?$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^scan_out_\d+_buffer$")),
    ("repair buffers and clones", re.compile(r"^(place|rebuffer|wire|load_slew|clone|split|max_length)\d+$")),
)


def close(first, second):
    return abs(first - second) <= TOLERANCE_MW


def need(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"no {what} {path}")
    return path


def read_instances(path):
    """Sign-off's power of each instance in watts"""
    rows = {}
    with open(need(path, "instance power table")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            missing = [column for column in COLUMNS if column not in header]
            raise CheckError(f"{path}: the header is {header}, not {COLUMNS}"
                             + (f" (missing {', '.join(missing)})" if missing else ""))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: a power is not a number: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: a power is not finite: {line.strip()[:80]}")
            # The timer adds in single precision
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                raise CheckError(f"{path}:{number}: the total is not the sum of its parts")
            if fields[0] in rows:
                raise CheckError(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise CheckError(f"{path} lists no instance")
    say(f"Power: {len(rows)} instances in {path}")
    return rows


def read_groups(path):
    """Sign-off's clock and sequential cells"""
    # A cell listed twice takes its last group, as in sign-off's own sum
    groups = {}
    finished = False
    for number, line in enumerate(open(need(path, "clock log")), 1):
        if line.startswith("GROUP"):
            match = re.match(r"^GROUP (\w+) (\S+)$", line.rstrip("\n"))
            if match is None or match.group(1) not in GROUPS:
                raise CheckError(f"{path}:{number}: cannot read the group line: {line.strip()}")
            groups[match.group(2)] = match.group(1)
        finished = finished or line.startswith("SCRIPT FINISHED")
    if not finished:
        raise CheckError(f"{path} did not finish")
    for group in ("clock", "sequential"):
        if group not in groups.values():
            raise CheckError(f"{path} lists no {group} cell")
    return groups


def read_figures(path):
    try:
        figures = json.load(open(need(path, "report")))["figures"]
    except (ValueError, KeyError) as error:
        raise CheckError(f"cannot read the figures of {path}: {error}")
    names = ["power_mw"] + [f"{part}_power_mw" for part in PARTS + GROUPS]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_macro_estimates(path):
    try:
        limits = tomllib.load(open(need(path, "limits file"), "rb"))
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        raise CheckError(f"{path} has no [power] macro_mw")
    for master, milliwatts in estimates.items():
        if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
            raise CheckError(f"{path}: macro_mw.{master} is not a power above zero")
    return estimates


def read_activity(path):
    """Toggle density per second and duty of each pin"""
    activity = {}
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    structure = re.compile(r"^\s*(foreach |if |set name |\}|$)")
    for number, line in enumerate(open(need(path, "activity file")), 1):
        line = line.rstrip("\n")
        match = setting.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read the activity: {line[:80]}")
        elif line.startswith("set ") or not structure.match(line):
            raise CheckError(f"{path}:{number}: cannot read the line: {line[:80]}")
    if not activity:
        raise CheckError(f"{path} sets no activity")
    say(f"Activity: {len(activity)} pins and ports in {path}")
    return activity


def liberty_files(path):
    """Liberty files of sign-off's power session"""
    text = open(need(path, "power session script")).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if match is None:
        raise CheckError(f"{path} names no Liberty files")
    files = re.findall(r'"([^"]+)"', match.group(1))
    for name in files:
        need(name, "Liberty file")
    return files


class Liberty:
    """Cell groups of the Liberty files that hold wanted cells"""

    TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,]')

    def __init__(self, files, wanted):
        self.cells = {}
        self.units = {}
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            text = opener(path, "rt").read()
            if not set(re.findall(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)', text)) & set(wanted):
                continue
            library = self.parse(text, path)
            for cell in library["groups"]:
                if cell["name"] == "cell" and cell["args"][0] in wanted:
                    self.cells.setdefault(cell["args"][0], cell)
                    self.units[cell["args"][0]] = self.energy_unit(library, path)
        missing = sorted(set(wanted) - set(self.cells))
        if missing:
            raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")

    def parse(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        tokens = self.TOKEN.findall(text)
        root = {"name": "", "args": [], "attrs": {}, "groups": []}
        stack = [root]
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("}", ";"):
                if token == "}":
                    if len(stack) == 1:
                        raise CheckError(f"{path}: a closing brace too many")
                    stack.pop()
                index += 1
                continue
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if following == ":":
                end = index + 2
                while end < len(tokens) and tokens[end] not in (";", "}"):
                    end += 1
                stack[-1]["attrs"][token] = " ".join(tokens[index + 2:end]).strip('"')
                index = end
            elif following == "(":
                end = index + 2
                while end < len(tokens) and tokens[end] != ")":
                    end += 1
                args = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = {"name": token, "args": args, "attrs": {}, "groups": []}
                    stack[-1]["groups"].append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1]["attrs"].setdefault(token, args)
                    index = end + 1
            else:
                raise CheckError(f"{path}: cannot read the Liberty text at '{' '.join(tokens[index:index + 6])}'")
        if len(stack) != 1 or len(root["groups"]) != 1:
            raise CheckError(f"{path}: the Liberty groups do not close")
        return root["groups"][0]

    @staticmethod
    def energy_unit(library, path):
        """Joules of one unit of internal power"""
        capacitance = library["attrs"].get("capacitive_load_unit")
        voltage = re.match(r"^(\d*\.?\d+)\s*(m?V)$", library["attrs"].get("voltage_unit", ""))
        if not isinstance(capacitance, list) or len(capacitance) != 2 or voltage is None:
            raise CheckError(f"{path} states no capacitive_load_unit or voltage_unit")
        farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower())
        if farads is None:
            raise CheckError(f"{path}: unknown capacitance unit {capacitance[1]}")
        volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
        return float(capacitance[0]) * farads * volts * volts


class Condition:
    """Liberty when expression and its probability"""
    # The timer takes the pins as independent, so the probability sums the true rows of the truth table

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise CheckError(f"cannot read the condition '{text}'")
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise CheckError(f"cannot read the condition '{text}'")
        self.pins = sorted({token for token in self.tokens if re.match(r"[A-Za-z_]", token)})
        self.minterms = [values for values in itertools.product((False, True), repeat=len(self.pins))
                         if self.value(self.tree, dict(zip(self.pins, values)))]

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("+", "|"):
            self.position += 1
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.position += 1
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.single()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            tree = ("and", tree, self.single())
        return tree

    def single(self):
        token = self.peek()
        if token is None:
            raise CheckError("a condition ends early")
        self.position += 1
        if token == "!":
            tree = ("not", self.single())
        elif token == "(":
            tree = self.either()
            if self.peek() != ")":
                raise CheckError("a condition lacks a closing bracket")
            self.position += 1
        elif token in ("0", "1"):
            tree = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            tree = ("pin", token)
        else:
            raise CheckError(f"unexpected '{token}' in a condition")
        while self.peek() == "'":
            self.position += 1
            tree = ("not", tree)
        return tree

    def value(self, tree, state):
        kind = tree[0]
        if kind == "pin":
            return state[tree[1]]
        if kind == "constant":
            return tree[1]
        if kind == "not":
            return not self.value(tree[1], state)
        left, right = self.value(tree[1], state), self.value(tree[2], state)
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]

    def probability(self, duty):
        total = 0.0
        for values in self.minterms:
            weight = 1.0
            for pin, high in zip(self.pins, values):
                weight *= duty[pin] if high else 1.0 - duty[pin]
            total += weight
        return total


class Table:
    """Power table over input slew"""
    # Interpolate linearly, and extrapolate from the end segments as the timer does

    def __init__(self, group):
        self.values = [float(value) for text in group["attrs"].get("values", []) for value in text.split(",")]
        if not self.values:
            raise CheckError(f"a {group['name']} table has no values")
        self.index = [float(value) for value in group["attrs"]["index_1"][0].split(",")] \
            if "index_1" in group["attrs"] else []
        if self.index and len(self.index) != len(self.values):
            raise CheckError(f"a {group['name']} table has {len(self.values)} values for {len(self.index)} slews")

    def at(self, slew):
        if len(self.index) < 2:
            return self.values[0]
        place = max(0, min(len(self.index) - 2, sum(1 for point in self.index[1:-1] if point <= slew)))
        low, high = self.index[place], self.index[place + 1]
        return self.values[place] + (self.values[place + 1] - self.values[place]) * (slew - low) / (high - low)


class ClockPins:
    """Internal power of register clock pins"""

    def __init__(self, liberty, masters):
        self.arcs = {}
        self.cache = {}
        self.unit = liberty.units
        for master in masters:
            cell = liberty.cells[master]
            pins = [group for group in cell["groups"] if group["name"] == "pin"
                    and group["attrs"].get("clock") == "true"]
            if len(pins) != 1:
                raise CheckError(f"{master} has {len(pins)} clock pins in Liberty, not one")
            arcs = []
            for power in pins[0]["groups"]:
                if power["name"] != "internal_power":
                    continue
                tables = [Table(group) for group in power["groups"] if group["name"] in ("rise_power", "fall_power")]
                when = power["attrs"].get("when")
                arcs.append((Condition(when) if when else None, tables))
            if not arcs:
                raise CheckError(f"{master} has no internal power on its clock pin {pins[0]['args'][0]}")
            self.arcs[master] = (pins[0]["args"][0], arcs)

    def slews(self):
        points = sorted({point for _, arcs in self.arcs.values() for _, tables in arcs for table in tables
                         for point in table.index})
        if not points:
            raise CheckError("no clock pin table depends on the slew")
        return points[0], points[-1]

    def weights(self, instance, master, activity):
        """Clock pin density and condition probabilities"""
        if instance not in self.cache:
            pin, arcs = self.arcs[master]
            if f"{instance}.{pin}" not in activity:
                raise CheckError(f"no activity of the clock pin {instance}.{pin}")
            weighted = []
            for condition, tables in arcs:
                probability = 1.0
                if condition:
                    duty = {}
                    for name in condition.pins:
                        if f"{instance}.{name}" not in activity:
                            raise CheckError(f"no activity of {instance}.{name}, which a clock pin condition names")
                        duty[name] = activity[f"{instance}.{name}"][1]
                    probability = condition.probability(duty)
                weighted.append((probability, tables))
            self.cache[instance] = (activity[f"{instance}.{pin}"][0], weighted)
        return self.cache[instance]

    def watts(self, instance, master, activity, slew):
        return self.summed_watts(self.summed([instance], {instance: master}, activity), slew)

    def summed(self, instances, masters, activity):
        """Weights of each cell's tables over instances"""
        sums = {}
        for instance in instances:
            master = masters[instance]
            density, weighted = self.weights(instance, master, activity)
            entry = sums.setdefault(master, [0.0] * len(weighted))
            for index, (probability, _) in enumerate(weighted):
                entry[index] += density * probability
        return sums

    def summed_watts(self, sums, slew):
        # Average rise and fall, as the timer does
        watts = 0.0
        for master, entry in sums.items():
            arcs = self.arcs[master][1]
            energy = sum(weight * sum(table.at(slew) for table in arcs[index][1]) / 2.0
                         for index, weight in enumerate(entry))
            watts += energy * self.unit[master]
        return watts


def clock_level(instance, master):
    for level, family, pattern in LEVELS:
        if (pattern is None and master.startswith("ICG")) or (pattern is not None and pattern.match(instance)):
            return level, family
    return "other clock cells", re.sub(r"\d+", "N", instance)


def named_clock_cell(instance, master):
    """Named like a clock cell"""
    # Repair names its buffers on data nets alike, so those count as clock cells only in sign-off's clock group
    return clock_level(instance, master)[0] not in ("other clock cells", "clock gate copies") \
        and not re.match(r"^(max_length|wire)\d+$", instance)


def unit_of(instance, master, group, rules, library):
    match = UNIT_NAME.match(instance)
    if match:
        return match.group(1)
    if library.is_physical(master):
        return "physical cells"
    if rules["HOLD_NAME"].match(instance):
        return "hold buffers"
    if group == "clock" or named_clock_cell(instance, master):
        return "clock network without a unit name"
    for family, pattern in FAMILIES:
        if pattern.match(instance):
            return family
    return "other top-level names"


def clock_of(netlist, instance, master):
    pin = "CLK" if master.startswith("ICG") else "A"
    net = netlist.net(instance, pin)
    if net is None:
        return "none"
    try:
        return scan_sim.clock_source(netlist, net)[0]
    except CheckError:
        return "no clock port"


def register_clock_table(netlist, rows, registers, clock_pins, activity, figures):
    """Clock pin share of the registers' power"""
    quiet = []
    for instance in registers:
        pin = clock_pins.arcs[rows[instance][0]][0]
        others = [f"{instance}.{name}" for name in netlist.pins[instance] if name != pin]
        if activity.get(f"{instance}.{pin}", (0, 0))[0] > 0 and others \
                and all(activity.get(name, (1, 0))[0] == 0 for name in others):
            quiet.append(instance)
    lowest, highest = clock_pins.slews()
    lines = ["", "Register clock pins"]
    if len(quiet) < 20:
        lines.append(f"Cannot be separated. Only {len(quiet)} registers toggle nothing but their clock, too few to "
                     "check the Liberty estimate against sign-off's own figure.")
        return lines, None

    # Pick the slew at which the estimate of the quiet registers meets their measured internal power
    masters = {instance: rows[instance][0] for instance in registers}
    measured = sum(rows[instance][1] for instance in quiet)
    quiet_sums = clock_pins.summed(quiet, masters, activity)
    candidates = [lowest + step * 0.5 for step in range(int((min(highest, 100.0) - lowest) / 0.5) + 1)]
    slew = min(candidates, key=lambda value: abs(clock_pins.summed_watts(quiet_sums, value) - measured))
    ratios = sorted(rows[instance][1] / clock_pins.watts(instance, rows[instance][0], activity, slew)
                    for instance in quiet)
    within = sum(1 for ratio in ratios if abs(ratio - 1.0) <= 0.05)
    estimate = {instance: clock_pins.watts(instance, rows[instance][0], activity, slew) for instance in registers}
    total = sum(estimate.values())
    internal = sum(rows[instance][1] for instance in registers)
    if within < 0.95 * len(ratios):
        lines.append(f"Cannot be separated. On {len(quiet)} registers that toggle only their clock, the Liberty "
                     f"estimate is within 5 % of sign-off's figure for only {within}.")
        lines.append(f"The registers' internal power of {internal * 1e3:.3f} mW holds the clock pins with the rest.")
        return lines, None
    bounds = [(lowest, "the tables' first slew")]
    if isinstance(figures.get("clock_slew_ps"), (int, float)):
        bounds.append((figures["clock_slew_ps"], "the report's clock_slew_ps"))
    all_sums = clock_pins.summed(registers, masters, activity)
    spread = [f"at {value:.1f} ps, {label}, it would be {clock_pins.summed_watts(all_sums, value) * 1e3:.3f} mW"
              for value, label in bounds]
    sequential = sum(rows[instance][4] for instance in registers)
    lines += [
        f"{'register clock pins, estimate':<48} {total * 1e3:>9.3f} mW",
        f"{'rest of the registers (data, outputs, leakage)':<48} {(sequential - total) * 1e3:>9.3f} mW",
        f"{'registers in all':<48} {sequential * 1e3:>9.3f} mW   ({len(registers)} registers)",
        "Sign-off gives each register's internal power as one figure, so the clock pins' part is an estimate. For "
        "each register it takes the Liberty internal power of the clock pin, weighs each condition by the chance of "
        "its pin states under the workload's static probabilities, and multiplies by the clock pin's toggle density.",
        f"The clock slew is fitted at {slew:.1f} ps on the {len(quiet)} registers whose other pins never toggle, "
        f"since for them sign-off's internal figure is the clock pin's alone. There the estimate is within 5 % for "
        f"{within} of them, at ratios of {ratios[0]:.3f} to {ratios[-1]:.3f}.",
        "Over all registers, " + ", and ".join(spread) + ".",
        "The power of charging the clock pins' capacitance is switching power of their drivers, in the clock rows.",
    ]
    return lines, estimate


def breakdown(arguments):
    rules = layout_rules()
    library = Library(arguments.lef_dir, rules)
    netlist = read_netlist(arguments.netlist, library)
    folder = arguments.power_dir
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    figures = read_figures(os.path.join(folder, "report.json"))
    estimates = read_macro_estimates(arguments.limits)

    # Match the power table to the netlist
    missing = [name for name in netlist.cells if name not in rows]
    if missing:
        raise CheckError(f"{len(missing)} instances of the netlist have no power: {', '.join(missing[:5])}")
    changed = [name for name, master in netlist.cells.items() if rows[name][0] != master]
    if changed:
        raise CheckError(f"{len(changed)} instances have another cell in the power table: {', '.join(changed[:5])}")
    extra = [name for name, row in rows.items() if name not in netlist.cells and not library.is_physical(row[0])]
    if extra:
        raise CheckError(f"{len(extra)} instances of the power table are not in the netlist: {', '.join(extra[:5])}")
    say(f"Match: the {len(netlist.cells)} netlist instances and {len(rows) - len(netlist.cells)} physical cells")

    # Add the limits' estimate to each macro, as sign-off does
    macros = collections.defaultdict(list)
    for name, row in rows.items():
        if library.is_macro(row[0]):
            macros[row[0]].append(name)
    for master in estimates:
        if master not in macros:
            raise CheckError(f"macro_mw names {master}, which is no macro of the netlist")
    power = {name: row[4] + (estimates.get(row[0], 0.0) / 1e3 if row[0] in macros else 0.0)
             for name, row in rows.items()}

    # Sum by sign-off's groups and compare with the report
    group_of = {}
    for name, row in rows.items():
        if row[0] in macros:
            group_of[name] = "macro"
        elif library.master(row[0])["class"].startswith("PAD"):
            group_of[name] = "pad"
        else:
            group_of[name] = groups.get(name, "combinational")
    sums = {f"{part}_power_mw": sum(row[index] for row in rows.values()) * 1e3 for index, part in enumerate(PARTS, 1)}
    sums |= {f"{group}_power_mw": sum(power[name] for name in rows if group_of[name] == group) * 1e3
             for group in GROUPS}
    sums["power_mw"] = sum(power.values()) * 1e3
    lines = [f"Power of {arguments.netlist}", f"from {folder}", "", "By sign-off's groups",
             f"{'figure':<26} {'breakdown mW':>13} {'report mW':>11}"]
    for name in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS] + [f"{part}_power_mw" for part in PARTS]:
        lines.append(f"{name:<26} {sums[name]:>13.4f} {figures[name]:>11.4f}")
    wrong = [name for name in sums if not close(sums[name], figures[name])]
    if wrong:
        raise CheckError("the sums differ from the report: " + ", ".join(
            f"{name} {sums[name]:.4f} against {figures[name]:.4f}" for name in wrong))
    estimated = sum(estimates.get(master, 0.0) * len(names) for master, names in macros.items())
    lines.append(f"Internal, switching and leakage are the cells' and macros' Liberty power alone. The "
                 f"{estimated:.1f} mW of macro estimates count only in power_mw and macro_power_mw.")
    say("Groups: every figure agrees with the report")

    # Sum by unit, with each group as a column
    units = collections.defaultdict(lambda: collections.Counter())
    for name, row in rows.items():
        unit = unit_of(name, row[0], groups.get(name), rules, library)
        units[unit]["cells"] += 1
        units[unit][group_of[name]] += power[name] * 1e3
        units[unit]["total"] += power[name] * 1e3
    lines += ["", "By unit (the instance name's prefix, or for top-level names the tool that named them)",
              f"{'unit':<40} {'cells':>7} {'clock':>9} {'sequential':>10} {'combinational':>13} {'macro':>9} "
              f"{'total mW':>9} {'share':>7}"]
    for unit, sums_of in sorted(units.items(), key=lambda item: -item[1]["total"]):
        lines.append(f"{unit:<40} {sums_of['cells']:>7} {sums_of['clock']:>9.3f} {sums_of['sequential']:>10.3f} "
                     f"{sums_of['combinational']:>13.3f} {sums_of['macro']:>9.3f} {sums_of['total']:>9.3f} "
                     f"{100 * sums_of['total'] / sums['power_mw']:>6.2f}%")
    unit_total = sum(sums_of["total"] for sums_of in units.values())
    cells = sum(sums_of["cells"] for sums_of in units.values())
    lines.append(f"{'all units':<40} {cells:>7} {'':>9} {'':>10} {'':>13} {'':>9} {unit_total:>9.3f}")
    if not close(unit_total, figures["power_mw"]):
        raise CheckError(f"the units sum to {unit_total:.4f} mW, the report's power_mw is {figures['power_mw']:.4f}")
    if "other top-level names" in units:
        others = [name for name, row in rows.items() if unit_of(name, row[0], groups.get(name), rules, library)
                  == "other top-level names"]
        lines.append(f"Other top-level names: {', '.join(others[:8])}")
    lines.append("Each macro counts with its estimate. Cells named by synthesis without a unit (_N_) keep no unit.")
    say(f"Units: {len(units)} units and families sum to {unit_total:.4f} mW")

    # Sum the clock cells by level and by clock
    say("Clock: levels and clocks of the clock cells")
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name in rows:
        if group_of[name] != "clock":
            continue
        master = rows[name][0]
        level, family = clock_level(name, master)
        clock = clock_of(netlist, name, master)
        entry = levels[(level, family, clock)]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += rows[name][index + 1] * 1e3
    lines += ["", "Clock network by level (sign-off's clock group)",
              f"{'level':<18} {'cells':<44} {'clock':<9} {'count':>6} {'internal':>9} {'switching':>9} "
              f"{'leakage':>8} {'total mW':>9}"]
    for level in LEVEL_ORDER:
        keys = sorted(key for key in levels if key[0] == level)
        if not keys:
            continue
        for key in keys:
            count, *values = levels[key]
            lines.append(f"{level:<18} {key[1]:<44} {key[2]:<9} {count:>6} " + " ".join(
                f"{value:>{width}.3f}" for value, width in zip(values, (9, 9, 8, 9))))
        count = sum(levels[key][0] for key in keys)
        values = [sum(levels[key][index] for key in keys) for index in range(1, 5)]
        lines.append(f"{level + ' in all':<18} {'':<44} {'':<9} {count:>6} " + " ".join(
            f"{value:>{width}.3f}" for value, width in zip(values, (9, 9, 8, 9))))
    clock_total = sum(entry[4] for entry in levels.values())
    lines.append(f"{'clock group':<18} {'':<44} {'':<9} {sum(entry[0] for entry in levels.values()):>6} "
                 f"{'':>9} {'':>9} {'':>8} {clock_total:>9.3f}")
    if not close(clock_total, figures["clock_power_mw"]):
        raise CheckError(f"the clock levels sum to {clock_total:.4f} mW, "
                         f"not the report's {figures['clock_power_mw']:.4f}")
    named = [name for name, row in rows.items() if group_of[name] != "clock" and named_clock_cell(name, row[0])]
    if named:
        lines.append(f"Named like clock cells but outside the clock group: {', '.join(named[:8])}")

    # Estimate the registers' clock pins
    registers = sorted(name for name in rows if group_of[name] == "sequential")
    odd = [name for name in registers if not REGISTER_MASTER.match(rows[name][0])]
    if odd:
        raise CheckError(f"sequential cells that are no register: {', '.join(odd[:5])}")
    masters = sorted({rows[name][0] for name in registers})
    say(f"Registers: Liberty clock pin power of {len(registers)} registers of {len(masters)} cells")
    liberty = Liberty(liberty_files(os.path.join(folder, "power", "power.tcl")), masters)
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    clock_pins = ClockPins(liberty, masters)
    register_lines, estimate = register_clock_table(netlist, rows, registers, clock_pins, activity, figures)
    lines += register_lines

    # Count the registers that no clock gate covers, by unit
    table = collections.defaultdict(lambda: collections.Counter())
    tree_clocks = set()
    for name in registers:
        net = netlist.net(name, "CLK")
        driver = netlist.driver.get(net) if net else None
        if driver is None or driver[0] in ("port", "assign"):
            kind = "other"
        elif netlist.cells[driver[0]].startswith("ICG"):
            kind = "gate"
        elif driver[0].startswith("clk_group_"):
            kind = "group"
        elif driver[0].startswith("clkbuf_"):
            kind = "tree"
            tree_clocks.add(scan_sim.clock_source(netlist, net)[0])
        else:
            kind = "other"
        unit = unit_of(name, rows[name][0], "sequential", rules, library)
        for key in (unit, "all units"):
            table[key]["registers"] += 1
            table[key][kind] += 1
            if estimate is not None:
                table[key]["pins " + kind] += estimate[name] * 1e3
    lines += ["", "Registers by the driver of their clock pin (a group buffer clk_group_* means no clock gate)",
              f"{'unit':<26} {'registers':>9} {'gate copy':>10} {'group buffer':>12} {'tree buffer':>11} {'other':>6} "
              f"{'ungated':>8} {'clock pin mW, ungated':>22} {'gated':>8}"]
    for unit in sorted(table, key=lambda key: (key == "all units", -table[key]["group"], key)):
        counts = table[unit]
        pins = (f"{counts['pins group']:>22.3f} {counts['pins gate']:>8.3f}" if estimate is not None
                else f"{'not separated':>22} {'':>8}")
        lines.append(f"{unit:<26} {counts['registers']:>9} {counts['gate']:>10} {counts['group']:>12} "
                     f"{counts['tree']:>11} {counts['other']:>6} "
                     f"{100 * counts['group'] / counts['registers']:>7.1f}% {pins}")
    if tree_clocks:
        lines.append(f"The registers on tree buffers are clocked from {', '.join(sorted(tree_clocks))}.")

    # Split the macros' power into Liberty and estimate
    lines += ["", "Macro power",
              f"{'macro':<22} {'count':>6} {'Liberty mW':>11} {'estimate each':>14} {'estimate mW':>12} "
              f"{'total mW':>9}"]
    macro_liberty = macro_estimate = 0.0
    for master, names in sorted(macros.items()):
        liberty_mw = sum(rows[name][4] for name in names) * 1e3
        each = estimates.get(master, 0.0)
        macro_liberty += liberty_mw
        macro_estimate += each * len(names)
        lines.append(f"{master:<22} {len(names):>6} {liberty_mw:>11.3f} {each:>14.1f} {each * len(names):>12.1f} "
                     f"{liberty_mw + each * len(names):>9.3f}")
    lines.append(f"{'all macros':<22} {sum(len(names) for names in macros.values()):>6} {macro_liberty:>11.3f} "
                 f"{'':>14} {macro_estimate:>12.1f} {macro_liberty + macro_estimate:>9.3f}")
    if not close(macro_liberty + macro_estimate, figures["macro_power_mw"]):
        raise CheckError(f"the macros sum to {macro_liberty + macro_estimate:.4f} mW, "
                         f"not the report's {figures['macro_power_mw']:.4f}")
    lines.append("The estimate per macro is the limits' [power] macro_mw: "
                 + ", ".join(f"{master} {value:g} mW" for master, value in sorted(estimates.items())) + ".")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit, clock level and macro")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power-dir", required=True,
                        help="sign-off output folder with power/, activity/ and report.json")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    parser.add_argument("--out", help="file for the tables")
    arguments = parser.parse_args()
    say(f"Breakdown: power of {arguments.netlist} from {arguments.power_dir}")
    try:
        lines = breakdown(arguments)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError, ZeroDivisionError) as error:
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
