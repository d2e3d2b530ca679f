# Hand-off constraints in a plain OpenSTA session

import os
import re
import subprocess
import sys

TIMEOUT_S = 600
# Slack rounding allowed between the flow's session and the plain one, which reads the delays to 0.01 ps
SLACK_TOLERANCE_PS = 0.05
# Port slacks named one by one before the count
SLACKS_SHOWN = 5

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL: " + message)
    return condition


def finish():
    if failures:
        print(f"CHECK FAIL: {len(failures)} problem(s)")
    else:
        print("CHECK PASS")
    sys.exit(1 if failures else 0)


def read_slacks(path):
    lines = open(path).read().splitlines()
    if lines[-1:] != ["done"]:
        return None
    slacks = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] != "slack":
            return None
        slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
    return slacks


# Time each port with the written constraints as the flow's constraints timed it on the database
def compare_slacks(path, reference_path, slacks):
    reference = read_slacks(reference_path) if os.path.isfile(reference_path) else None
    if not check(reference, f"{path}: cannot read the flow's port slacks {reference_path}"):
        return
    differing = []
    for key, want in sorted(reference.items()):
        got = slacks.get(key, "missing")
        if got == want or (got not in (None, "missing") and want is not None and abs(got - want) <= SLACK_TOLERANCE_PS):
            continue
        differing.append((abs(got - want) if got not in (None, "missing") and want is not None else float("inf"), key,
                          got, want))
    for _, (port, side), got, want in sorted(differing, reverse=True)[:SLACKS_SHOWN]:
        check(False, f"{path}: {port} {side} slack {got} ps, where the flow's constraints give {want} ps")
    if differing:
        check(False, f"{path}: {len(differing)} of {len(reference)} port slacks differ from the flow's")
    else:
        print(f"  times its {len(reference)} port slacks as the flow's constraints do, within {SLACK_TOLERANCE_PS} ps")


# Read one file with the corner's libraries and the block's netlist, and nothing else
def check_constraints(corner, path, spef, reference, netlist, work):
    print(f"Check: {path} at {corner} in plain OpenSTA")
    known = len(failures)
    if not check(os.path.isfile(path), f"{corner}: no constraints {path}"):
        return
    stem = os.path.join(work, f"{corner}_{os.path.basename(path)}")
    result_path, log_path = stem + ".result", stem + ".log"
    if os.path.exists(result_path):
        os.remove(result_path)
    if spef and not check(os.path.isfile(spef), f"{corner}: no parasitics {spef}"):
        return
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_NETLIST=netlist, VIEWS_SDC=path, VIEWS_SPEF=spef,
                       VIEWS_RESULT=result_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_constraints.tcl")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        check(False, f"{path}: sta did not run to its end: {error}")
        return
    lines = open(result_path).read().splitlines() if os.path.isfile(result_path) else []
    if not check(status == 0 and lines[-1:] == ["done"], f"{path}: sta failed (status {status}), see {log_path}"):
        return

    # Name the first command that stopped the reading
    clocks = []
    slacks = {}
    stopped = False
    for line in lines[:-1]:
        kind, _, text = line.partition("\t")
        fields = text.split("\t")
        if kind == "clock":
            clocks.append(text)
        elif kind == "slack" and len(fields) == 3:
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
        elif kind == "error":
            stopped = True
            match = re.search(r", (\d+) (.*)$", text)
            where, what = (f"line {match.group(1)}", match.group(2)) if match else ("", text)
            command = re.fullmatch(r'invalid command name "(.*)"', what)
            if what.startswith("sources "):
                check(False, f"{path} {where} {what}, which the top does not have")
            elif command:
                check(False, f"{path} {where} uses {command.group(1)}, which plain OpenSTA does not have")
            else:
                check(False, f"{path} does not read in plain OpenSTA: {where} {what}")
        else:
            check(False, f"{path}: cannot read the line '{line}' of {result_path}")

    # Take any warning while reading as a fault
    log = open(log_path).read()
    start, end = log.find(f"Check: reading {path}\n"), log.find(f"Check: read {path}\n")
    if not check(0 <= start < end, f"{path}: the log {log_path} lacks the marks around the reading"):
        return
    for line in log[start:end].splitlines():
        if re.match(r"(Warning|Error)\b", line):
            check(False, f"{path} does not read cleanly: {line}")
    if not stopped:
        check(clocks, f"{path} defines no clock")
    if spef and not stopped:
        compare_slacks(path, reference, slacks)
    if len(failures) == known:
        print(f"  reads cleanly, with clocks {' '.join(clocks)}")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    if len(sys.argv) < 4:
        print("usage: check_sdc.py NETLIST.v WORK CORNER=FILE.sdc[,PARASITICS.spef,SLACKS.tsv] ...")
        sys.exit(2)
    netlist, work = sys.argv[1:3]
    files = []
    for argument in sys.argv[3:]:
        match = re.fullmatch(r"(\w+)=([^,\s]+)(?:,([^,\s]+),([^,\s]+))?", argument)
        if not match:
            check(False, f"cannot read the argument '{argument}', not CORNER=FILE.sdc[,PARASITICS.spef,SLACKS.tsv]")
            finish()
        files.append(match.groups())
    if not check(os.path.isfile(netlist), f"no netlist {netlist}"):
        finish()
    os.makedirs(work, exist_ok=True)
    for corner, path, spef, reference in files:
        check_constraints(corner, path, spef or "", reference, netlist, work)
    finish()


main()
