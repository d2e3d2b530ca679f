# Copied views and the sign-off summary

import argparse
import hashlib
import json
import os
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
    for name in ("config", "odb", "gds", "spef-dir", "corners", "modes", "sdc-dir", "report", "timing-dir", "out"):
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

    # Hold the modes to those that the views write constraints for, one flow SDC each
    expected = {name: [f"{arguments.sdc_dir}/{name}.sdc"] for name in arguments.modes.split()}
    given = {mode.get("name"): mode.get("sdc", []) for mode in modes}
    if given != expected:
        fail(f"{arguments.config} gives the modes {given}, where the views write {expected}")
    sdcs = [name for mode in modes for name in mode["sdc"]]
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

    # Name the constraints that the views write from each mode's SDC
    notes = [f"{mode['name']}: " + " ".join(f"sdc/pbc_top_{mode['name']}_{corner}.sdc" for corner in corners)
             + f", from {mode['sdc'][0]}" for mode in modes]
    notes.append("Each file holds its corner's clock arrivals in its port delays, so read the one of the corner you time.")

    # Copy the sign-off reports and summarize them
    copy(arguments.report, os.path.join(arguments.out, "signoff", "report.json"))
    shutil.copytree(arguments.timing_dir, os.path.join(arguments.out, "signoff", "timing"), dirs_exist_ok=True)
    print(f"Views: copied {arguments.timing_dir} to {os.path.join(arguments.out, 'signoff', 'timing')}")
    summary(report, os.path.join(arguments.out, "signoff", "summary.txt"), notes)


main()
