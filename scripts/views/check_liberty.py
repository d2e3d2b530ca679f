# Timing models against the database and the port budgets

import fnmatch
import os
import re
import subprocess
import sys
import tomllib

import odb

SUPPLIES = {"POWER": "power", "GROUND": "ground"}
TIMEOUT_S = 600

failures = []
# Each model's clock insertion, by corner, for the comparison across corners
corner_insertions = {}
# The corners from slow to fast
CORNER_ORDER = ["SS", "TT", "FF"]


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


def read_ports(path):
    if not os.path.isfile(path):
        stop(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        stop(f"cannot read {path}")
    ports = {}
    for bterm in db.getChip().getBlock().getBTerms():
        use = bterm.getSigType()
        ports[bterm.getName()] = SUPPLIES[use] if use in SUPPLIES else bterm.getIoType().lower()
    return ports


def read_config(path):
    if not os.path.isfile(path):
        stop(f"no configuration {path}")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    parts = []
    for name in [included] if isinstance(included, str) else included:
        if not os.path.isfile(name):
            stop(f"{path} includes {name}, which does not exist")
        with open(name, "rb") as file:
            parts.append(tomllib.load(file))
    return parts + [config]


def matches(entry, name, mode):
    names = entry.get("name", [])
    names = [names] if isinstance(names, str) else names
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in names) and mode in entry.get("modes", [mode])


# Bind the first entry that matches, key by key
def bound(entries, name, mode, keys):
    for entry in entries:
        if matches(entry, name, mode):
            for key in keys:
                if key in entry:
                    return key, entry[key], entry
    return None, None, None


def budgets(parts, ports, mode):
    port_entries = [entry for part in parts for entry in part.get("timing", {}).get("port", [])]
    clock_entries = [entry for part in parts for entry in part.get("timing", {}).get("clock", [])]
    # Take the ports that the configuration holds or ties as ports without timing
    fixed = {name for part in parts for entry in part.get("inserted", []) for name in entry.get("hold", {})}
    fixed |= {name for part in parts for entry in part.get("allow", []) if entry.get("what") == "constant_output"
              for name in entry.get("names", [])}
    held = {name for name in ports if name in fixed or re.sub(r"\[\d+\]$", "", name) in fixed}
    clocks = {}
    for entry in clock_entries:
        if mode not in entry.get("modes", [mode]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for name in names:
            if name in ports and name not in clocks:
                clocks[name] = (entry["period_ns"], entry["uncertainty_ns"])
    windows = {}
    for name, direction in sorted(ports.items()):
        if name in clocks or direction not in ("input", "output"):
            continue
        key, window, entry = bound(port_entries, name, mode, (f"{direction}_ns", f"{direction}_pct"))
        if key is None:
            continue
        _, load, _ = bound(port_entries, name, mode, ("load_ff",))
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        windows[name] = (direction, "pct" if key.endswith("pct") else "ns", window, load or 0, " ".join(names))
    return clocks, windows, held


def write_wrapper(path, ports):
    buses = {}
    for name, direction in ports.items():
        if direction in SUPPLIES.values():
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, (direction, []))[1].append(bit)
    lines = [f"module views_top ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits != [None] else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  pbc_top u_block ({connections});", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


# Read the clock insertion of each clock pin from the model's clock tree path arcs, rising edge
def insertions(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r'\n    pin\("(\w+)"\) \{\n      direction : input;\n      clock : true;(.*?)\n    \}', text, re.S):
        values = {}
        for kind, value in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)", match.group(2)):
            values[kind] = float(value)
        found[match.group(1)] = values
    return found


def run_model(corner, model, work, wrapper, clocks, insertion, windows):
    budget_path = os.path.join(work, f"budgets_{corner}.tsv")
    result_path = os.path.join(work, f"budgets_{corner}.result")
    log_path = os.path.join(work, f"budgets_{corner}.log")
    with open(budget_path, "w") as file:
        for name, (period, (hold, setup)) in clocks.items():
            file.write(f"clock\t{name}\t{period * 1000}\t{setup * 1000}\t{hold * 1000}\t{insertion[name]}\n")
        for name, (direction, unit, (least, most), load, _) in windows.items():
            file.write(f"window\t{name}\t{direction}\t{unit}\t{least}\t{most}\t{load}\n")
    if os.path.exists(result_path):
        os.remove(result_path)
    environment = dict(os.environ, VIEWS_MODEL=model, VIEWS_WRAPPER=wrapper, VIEWS_BUDGETS=budget_path,
                       VIEWS_RESULT=result_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_budgets.tcl")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        stop(f"{corner}: sta did not run to its end: {error}")
    lines = open(result_path).read().splitlines() if os.path.isfile(result_path) else []
    if not check(status == 0 and lines[-1:] == ["done"], f"{corner}: sta failed on {model} (status {status}), see {log_path}"):
        return None
    result = {"port": {}, "arc": {}, "timing": {}}
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 3:
            result["port"][fields[1]] = fields[2]
        elif fields[0] == "arc" and len(fields) == 4:
            result["arc"].setdefault(fields[1], set()).add((fields[2], fields[3]))
        elif fields[0] == "timing" and len(fields) == 7:
            result["timing"].setdefault(fields[1], []).append((fields[2], fields[3], *map(float, fields[4:])))
        else:
            stop(f"{corner}: cannot read the line '{line}' of {result_path}")
    return result


# Read the block's earliest and latest arrival at each output, from the session that wrote the model
def read_arrivals(corner, path):
    if not check(os.path.isfile(path), f"{corner}: no arrivals {path}"):
        return None
    lines = open(path).read().splitlines()
    if not check(lines[-1:] == ["done"], f"{corner}: {path} does not end in done"):
        return None
    arrivals = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] != "arrival" or fields[1] not in ("min", "max"):
            stop(f"{corner}: cannot read the line '{line}' of {path}")
        try:
            arrivals[(fields[2], fields[3], fields[1])] = float(fields[4])
        except ValueError:
            stop(f"{corner}: cannot read the line '{line}' of {path}")
    return arrivals


# The model gives each output one clock-to-output arc, from the block's latest path without derates, and a top
# times its hold with that arc too. Set it against the block's own earliest and latest arrival, with derates:
# the first difference is how much later the model shows an output than its earliest change (the top's hold),
# the second how much earlier than its latest (the top's setup).
def compare_outputs(corner, result, arrivals, windows, held):
    worst = {}
    for name, (direction, unit, window, load, group) in sorted(windows.items()):
        if direction != "output" or name in held or name not in result["port"]:
            continue
        for kind, clock, arrival, required, slack in result["timing"].get(name, []):
            delay = "min" if kind == "hold" else "max"
            block = arrivals.get((name, clock, delay))
            if not check(block is not None, f"{corner}: the block's {delay} arrival of {name} against {clock} is "
                         f"missing from the arrivals"):
                continue
            gap = arrival - block if delay == "min" else block - arrival
            key = (group, delay)
            if key not in worst or gap > worst[key][0]:
                worst[key] = (gap, name, clock, arrival, block)
    for (group, delay), (gap, name, clock, arrival, block) in sorted(worst.items()):
        what = "after the block's earliest arrival (hold)" if delay == "min" else "before the block's latest arrival (setup)"
        print(f"  {group} outputs: the model's clock-to-output is at most {gap:+.1f} ps {what}: {name} against "
              f"{clock}, model {arrival:.1f} ps, block {block:.1f} ps")


def check_corner(corner, model, arrivals_path, work, wrapper, ports, clocks, windows, held):
    print(f"Check: {corner} model {model}")
    if not check(os.path.isfile(model), f"{corner}: no model {model}"):
        return

    # Read the clock insertion from the model. The windows count from the mean arrival at the registers, which the
    # model does not give; the middle of its clock tree path range stands in for it.
    insertion = {}
    found = insertions(model)
    corner_insertions[corner] = found
    for name in clocks:
        values = found.get(name, {})
        if check("min" in values and "max" in values, f"{corner}: the model gives no clock insertion for {name}"):
            insertion[name] = (values["min"] + values["max"]) / 2
            print(f"  {name}: insertion {values['min']:.1f} to {values['max']:.1f} ps, the outside counts from {insertion[name]:.1f} ps")
    if len(insertion) != len(clocks):
        return

    result = run_model(corner, model, work, wrapper, clocks, insertion, windows)
    if result is None:
        return
    print(f"  loads into OpenSTA with {len(result['port'])} ports")

    # Compare the ports with the database
    for name, direction in sorted(ports.items()):
        if check(name in result["port"], f"{corner}: port {name} of the database is missing from the model"):
            check(result["port"][name] == direction, f"{corner}: port {name} is {result['port'][name]} in the model, not {direction}")
    extra = sorted(set(result["port"]) - set(ports))
    check(not extra, f"{corner}: {len(extra)} ports of the model are not in the database: {' '.join(extra[:5])}")

    # Time each port in its window
    worst = {}
    for name, (direction, unit, window, load, group) in sorted(windows.items()):
        if name not in result["port"]:
            continue
        roles = {role for _, role in result["arc"].get(name, set())}
        needed = "setup" if direction == "input" else "Reg Clk to Q"
        if name in held:
            check(not roles, f"{corner}: {name} is held or tied constant but has timing arcs in the model")
            continue
        if not check(needed in roles, f"{corner}: {name} has no {'setup' if direction == 'input' else 'clock-to-output'} arc against a clock"):
            continue
        times = result["timing"].get(name, [])
        if not check(any(kind == "setup" for kind, *_ in times), f"{corner}: {name} has no timed setup path"):
            continue
        if "hold" in roles or direction == "output":
            check(any(kind == "hold" for kind, *_ in times), f"{corner}: {name} has no timed hold path")
        for kind, clock, arrival, required, slack in times:
            key = (group, direction, kind)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, name, clock)
            check(slack >= 0, f"{corner}: {name} {kind} against {clock}: arrives at {arrival:.1f} ps, required "
                  f"{'by' if kind == 'setup' else 'from'} {required:.1f} ps, {-slack:.1f} ps outside its window "
                  f"{window[0]} to {window[1]} {unit}")
    for (group, direction, kind), (slack, name, clock) in sorted(worst.items()):
        print(f"  {group} {direction}s, {kind}: {slack:+.1f} ps at worst ({name} against {clock})")
    unbudgeted = sorted(name for name, direction in ports.items()
                        if direction in ("input", "output") and name not in windows and name not in clocks)
    print(f"  {len(windows) - len(held & set(windows))} ports against their windows, {len(held & set(windows))} held or tied "
          f"constant; without a window in the mode: {' '.join(unbudgeted)}")
    arrivals = read_arrivals(corner, arrivals_path)
    if arrivals is not None:
        compare_outputs(corner, result, arrivals, windows, held)


# A model written with several corners loaded can carry the slow corner's delays in the fast view, which hides
# hold misses at the top. Each clock's latest insertion must fall from each corner to the next faster one.
def compare_corners(clocks):
    given = [corner for corner in CORNER_ORDER if corner in corner_insertions]
    for slow, fast in zip(given, given[1:]):
        for name in clocks:
            slow_max = corner_insertions[slow].get(name, {}).get("max")
            fast_max = corner_insertions[fast].get(name, {}).get("max")
            if slow_max is None or fast_max is None:
                continue
            if check(fast_max < slow_max, f"{fast}: {name} insertion {fast_max:.1f} ps is not below the {slow} model's "
                     f"{slow_max:.1f} ps, so the {fast} model may carry another corner's delays"):
                print(f"  {name}: latest insertion falls from {slow} ({slow_max:.1f} ps) to {fast} ({fast_max:.1f} ps)")


def main():
    if len(sys.argv) < 5:
        print("usage: openroad -python check_liberty.py BLOCK.odb CONFIG.toml WORK CORNER=MODEL.lib,ARRIVALS.tsv ...")
        sys.stdout.flush()
        os._exit(2)
    odb_path, config_path, work = sys.argv[1:4]
    models = []
    for argument in sys.argv[4:]:
        match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", argument)
        if not match:
            stop(f"cannot read the argument '{argument}', not CORNER=MODEL.lib,ARRIVALS.tsv")
        models.append(match.groups())
    os.makedirs(work, exist_ok=True)
    ports = read_ports(odb_path)
    parts = read_config(config_path)
    modes = parts[-1].get("mode", [])
    if not modes:
        stop(f"{config_path} names no mode")
    mode = modes[0]["name"]
    clocks, windows, held = budgets(parts, ports, mode)
    print(f"Check: windows of mode {mode} from {config_path} and its include, clocks "
          + ", ".join(f"{name} at {period} ns" for name, (period, _) in clocks.items()))
    check(clocks, f"no clock of mode {mode} is a port of the database")
    wrapper = os.path.join(work, "views_top.v")
    write_wrapper(wrapper, ports)
    for corner, model, arrivals in models:
        check_corner(corner, model, arrivals, work, wrapper, ports, clocks, windows, held)
    compare_corners(clocks)
    finish()


main()
