# Copied views and the sign-off summary

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib

SUMMARY_CHECKS = ("placement", "slack", "clocks", "electrical", "ir", "drc", "power")


def fail(message):
    print(f"Views: FAIL: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)
    print(f"Views: copied {source} to {target}")


# Gather each SDC and the repository files it sources. Tool files stay where they are installed.
def constraint_files(path, found, tools):
    if path in found:
        return
    if not os.path.isfile(path):
        fail(f"no constraints file {path}")
    found.append(path)
    for line in open(path):
        match = re.match(r"\s*source\s+(\S+)\s*$", line)
        if match is None:
            continue
        name = match.group(1)
        if "$" in name or "[" in name:
            fail(f"{path} sources {name}, which names a variable")
        if os.path.isabs(name):
            if not os.path.isfile(name):
                fail(f"{path} sources {name}, which does not exist")
            tools.setdefault(name, []).append(path)
        else:
            constraint_files(name, found, tools)


def read_report(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("verdict", "checks", "inputs", "figures"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    for name, entry in report["checks"].items():
        for key in ("status", "items", "figures"):
            if key not in entry:
                fail(f"{path}: check {name} has no '{key}'")
    return report


# Require the report to have judged these very files
def match_inputs(report, files):
    for path, suffix in files:
        keys = [key for key in report["inputs"] if key.endswith(suffix)]
        if len(keys) != 1:
            fail(f"the report lists {len(keys)} inputs ending in {suffix}, not one")
        if report["inputs"][keys[0]] != digest(path):
            fail(f"{path} is not the {keys[0]} that the report judged")
        print(f"Views: {path} is the {keys[0]} that the report judged")


def summary(report, path, sdc_notes):
    lines = [f"SIGNOFF {report['verdict']}", ""]
    if report.get("not_run"):
        lines.append(f"Not run: {', '.join(report['not_run'])}")

    # List each check, and the items of those that did not pass
    lines.append("Checks")
    for name, entry in report["checks"].items():
        lines.append(f"  {name:<12} {entry['status']}")
        for item in entry["items"]:
            if item.get("status") not in ("pass", "n/a"):
                lines.append(f"    {item.get('status')} {item.get('name')}: {item.get('text', '')}")

    # Give the main figures with their checks
    lines += ["", "Figures"]
    for name in SUMMARY_CHECKS:
        if name not in report["checks"]:
            fail(f"the report has no check {name}")
        for figure, entry in report["checks"][name]["figures"].items():
            value = entry["value"] if isinstance(entry, dict) else entry
            lines.append(f"  {name:<12} {figure:<40} {value:.6g}" if isinstance(value, (int, float)) else
                         f"  {name:<12} {figure:<40} {value}")
    lines += ["", "Constraints"] + [f"  {note}" for note in sdc_notes] + [""]
    with open(path, "w") as file:
        file.write("\n".join(lines))
    print(f"Views: wrote {path}: SIGNOFF {report['verdict']}")


def main():
    parser = argparse.ArgumentParser()
    for name in ("config", "odb", "gds", "spef-dir", "corners", "report", "timing-dir", "out"):
        parser.add_argument(f"--{name}", required=True)
    arguments = parser.parse_args()
    corners = arguments.corners.split()
    spefs = {corner: os.path.join(arguments.spef_dir, f"{corner}.spef") for corner in corners}

    # Refuse to start on any missing input
    missing = [path for path in [arguments.config, arguments.odb, arguments.gds, arguments.report, *spefs.values()]
               if not os.path.isfile(path)]
    if not os.path.isdir(arguments.timing_dir):
        missing.append(arguments.timing_dir + "/")
    if missing:
        fail("missing input " + ", ".join(missing))
    with open(arguments.config, "rb") as file:
        modes = tomllib.load(file).get("mode", [])
    if not modes:
        fail(f"{arguments.config} names no mode")
    sdcs = [name for mode in modes for name in mode.get("sdc", [])]
    report = read_report(arguments.report)
    match_inputs(report, [(arguments.odb, ".odb"), (arguments.gds, ".gds")] + [(name, name) for name in sdcs])

    # Copy the layout and the parasitics
    copy(arguments.gds, os.path.join(arguments.out, "pbc_top.gds"))
    for corner, path in spefs.items():
        with open(path) as file:
            head = file.read(4096)
        if not head.startswith("*SPEF") or '*DESIGN "pbc_top"' not in head:
            fail(f"{path} is not a SPEF of pbc_top")
        copy(path, os.path.join(arguments.out, f"pbc_top_{corner}.spef"))

    # Copy each mode's constraints and the files they source, at their paths in the repository
    found, tools = [], {}
    for name in sdcs:
        constraint_files(name, found, tools)
    for name in found:
        copy(name, os.path.join(arguments.out, "sdc", name))
    notes = [f"{mode['name']}: {' '.join(mode.get('sdc', []))}" for mode in modes]
    notes.append("Read them with sdc/ as the working folder, after 'set ::clock_tree_built 1' on the routed block.")
    for name in found:
        for variable in sorted(set(re.findall(r"::env\((\w+)\)", open(name).read()))):
            notes.append(f"{name} reads the environment variable {variable}, which sign-off leaves unset")
    notes += [f"{' and '.join(sorted(set(users)))} source {name}, which is not copied" for name, users in tools.items()]

    # Copy the sign-off reports and summarize them
    copy(arguments.report, os.path.join(arguments.out, "signoff", "report.json"))
    shutil.copytree(arguments.timing_dir, os.path.join(arguments.out, "signoff", "timing"), dirs_exist_ok=True)
    print(f"Views: copied {arguments.timing_dir} to {os.path.join(arguments.out, 'signoff', 'timing')}")
    summary(report, os.path.join(arguments.out, "signoff", "summary.txt"), notes)


main()
