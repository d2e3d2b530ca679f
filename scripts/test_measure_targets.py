#!/usr/bin/env python3
# Self-test of the target measurements

import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MEASURE = os.path.join(HERE, "measure_targets.py")


def openroad_python(script, *arguments):
    return ["openroad", "-no_init", "-threads", "1", "-exit", "-python", script] + list(arguments)


def start(command, log):
    handle = open(log, "w")
    return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)


def measure(folder, name, arguments):
    """Start one measurement in a folder of its own"""
    out = os.path.join(folder, name, "targets.txt")
    return start([sys.executable, MEASURE, "--out", out] + arguments, os.path.join(folder, name + ".log"))


def figures(folder, name, kind):
    work = os.path.join(folder, name, "targets")
    if kind == "clock":
        found = {}
        with open(os.path.join(work, "clock_SS.txt")) as handle:
            for line in handle:
                key, value = line.strip().split(" ", 1)
                found[key] = value if key.endswith(("_earliest", "_latest")) else float(value)
        return found
    with open(os.path.join(work, kind + ".json")) as handle:
        return json.load(handle)


def aspect(figures):
    return figures["die_width"] / figures["die_height"]


def skew(figures):
    return figures["clk_most"] - figures["clk_least"]


def main():
    if len(sys.argv) != 5:
        print("usage: test_measure_targets.py FLOORPLAN.odb CTS.odb WORKLOAD.log FOLDER")
        sys.exit(2)
    floorplan, database, bench_log, folder = sys.argv[1:]
    cases = os.path.join(folder, "cases")
    none = os.path.join(folder, "none.odb")
    os.chdir(os.path.dirname(HERE))

    # Check the inputs
    for path in (floorplan, database, bench_log):
        if not os.path.isfile(path):
            print(f"missing input {path}")
            print("0 passed, 1 failed")
            sys.exit(1)

    # Build the bad inputs
    os.makedirs(cases, exist_ok=True)
    print(f"=== building bad inputs in {cases}", flush=True)
    builders = [
        start(openroad_python("tests/cases/measure_floorplan_cases.py", floorplan, cases), f"{cases}/floorplan.log"),
        start(openroad_python("tests/cases/measure_cell_cases.py", database, cases), f"{cases}/cells.log"),
        start(openroad_python("tests/cases/measure_clock_cases.py", database, cases), f"{cases}/clock.log"),
        start([sys.executable, "tests/cases/measure_header_cases.py", bench_log, cases], f"{cases}/header.log"),
    ]
    built = all(builder.wait() == 0 for builder in builders)
    for kind in ("floorplan", "cells", "clock", "header"):
        with open(f"{cases}/{kind}.log") as handle:
            print("".join(line for line in handle if line.startswith("Wrote")), end="")
    if not built:
        print(f"could not build the bad inputs, see {cases}/*.log")
        print("0 passed, 1 failed")
        sys.exit(1)

    # Measure the good inputs, then each bad one. A bad input must fail its own target, and must also
    # move that figure well past the good input's, so that a design which already misses the target still
    # shows the check at work.
    quick = [
        ("missing_macro", "Starting utilization", ["--only", "floorplan", "--floorplan", f"{cases}/missing_macro.odb"],
         "floorplan", lambda good, bad: good["utilization_pct"] - bad["utilization_pct"] > 2.0),
        ("square_die", "Aspect ratio", ["--only", "floorplan", "--floorplan", f"{cases}/square_die.odb"],
         "floorplan", lambda good, bad: aspect(bad) < 1.5 < aspect(good)),
        ("slvt_cells", "SLVT share", ["--only", "cells", "--odb", f"{cases}/slvt_cells.odb"],
         "cells", lambda good, bad: bad["slvt_pct"] - good["slvt_pct"] > 20.0),
        ("hold_buffers", "Hold buffers", ["--only", "cells", "--odb", f"{cases}/hold_buffers.odb"],
         "cells", lambda good, bad: bad["hold_pct"] - good["hold_pct"] > 5.0),
        ("renamed_holds", "Hold buffers: could not be measured, the clock tree is built but no hold buffer",
         ["--only", "cells", "--odb", f"{cases}/renamed_holds.odb"], None, None),
        ("no_database", "Hold buffers: could not be measured", ["--only", "cells", "--odb", none], None, None),
        ("no_figure", "Header deadline: no FIGURE header_cycles_max line",
         ["--only", "header", "--bench-log", f"{cases}/no_figure.log"], None, None),
        ("late_header", "Header deadline: 33 cycles", ["--only", "header", "--bench-log", f"{cases}/late_header.log"],
         None, None),
    ]
    clock = ["--only", "clock", "--corners", "SS", "--parasitics", "placement", "--jobs", "1"]
    slow = [
        ("late_sram", "clk skew, SS", clock + ["--odb", f"{cases}/late_sram.odb"], "clock",
         lambda good, bad: skew(bad) - skew(good) > 100.0 and bad["clk_latest"].endswith("u_macro/clk")),
        ("late_root", "clk insertion, SS", clock + ["--odb", f"{cases}/late_root.odb"], "clock",
         lambda good, bad: bad["clk_most"] - good["clk_most"] > 100.0 and abs(skew(bad) - skew(good)) < 10.0),
        ("open_sram", "clk skew, SS: could not be measured, no rising edge of clk reaches",
         clock + ["--odb", f"{cases}/open_sram.odb"], None, None),
    ]
    defaults = ["--odb", database, "--floorplan", floorplan, "--bench-log", bench_log]

    # Run three measurements at a time, the clock trees first since they take longest
    waiting = [("good_clock", defaults + clock)] + [(case[0], defaults + case[2]) for case in slow]
    waiting += [("good", defaults + ["--only", "floorplan,cells,header"])]
    waiting += [(case[0], defaults + case[2]) for case in quick]
    runs = {}
    running = []
    while waiting or running:
        while waiting and len(running) < 3:
            name, arguments = waiting.pop(0)
            print(f"=== measuring {name}", flush=True)
            runs[name] = measure(folder, name, arguments)
            running.append(runs[name])
        time.sleep(1)
        running = [process for process in running if process.poll() is None]

    # Judge each case
    passed = failed = 0
    for name, message, arguments, kind, check in quick + slow:
        log = os.path.join(folder, name + ".log")
        with open(log) as handle:
            text = handle.read()
        problems = []
        if runs[name].returncode == 0:
            problems.append("the measurement passed")
        if f"FAIL: {message}" not in text:
            problems.append(f"no 'FAIL: {message}'")
        if "could not be measured" not in message and "could not be measured" in text:
            problems.append("a figure could not be measured")
        if check is not None and not problems:
            good = "good_clock" if kind == "clock" else "good"
            try:
                if not check(figures(folder, good, kind), figures(folder, name, kind)):
                    problems.append(f"its {kind} figures did not move past the good input's")
            except (OSError, KeyError, ValueError, ZeroDivisionError) as error:
                problems.append(f"no figures to compare ({error})")
        if problems:
            failed += 1
            print(f"=== {name}: FAIL, {', '.join(problems)}, see {log}")
        else:
            passed += 1
            print(f"=== {name}: pass, the measurement failed with '{message}'")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
