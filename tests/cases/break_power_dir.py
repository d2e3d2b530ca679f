#!/usr/bin/env python3
# Sign-off power folder that the power breakdown must refuse
import argparse
import json
import os
import re

FILES = ("power/instances.tsv", "power/clocks.log", "power/power.tcl", "activity/activity.tcl", "report.json")

parser = argparse.ArgumentParser(description="Break one file of a sign-off output folder for the power breakdown")
parser.add_argument("--mode", required=True, choices=("drop-column", "bad-row", "drop-row", "drop-file",
                                                      "report-figure", "activity-line", "limits"))
parser.add_argument("--figure", default="clock_power_mw")
parser.add_argument("--limits", default="signoff/pbc_top.limits.toml")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

# Link every file that stays whole, in place of what an earlier run left
for name in FILES + ("limits.toml",):
    path = os.path.join(arguments.target, name)
    if os.path.lexists(path):
        os.remove(path)
for name in FILES:
    os.makedirs(os.path.join(arguments.target, os.path.dirname(name)), exist_ok=True)
    if not os.path.isfile(os.path.join(arguments.source, name)):
        raise SystemExit(f"no {name} in {arguments.source}")
    os.symlink(os.path.abspath(os.path.join(arguments.source, name)), os.path.join(arguments.target, name))


def rewrite(name):
    """Replace one link with a copy to change"""
    path = os.path.join(arguments.target, name)
    text = open(path).read()
    os.remove(path)
    return path, text


if arguments.mode == "drop-column":
    path, text = rewrite("power/instances.tsv")
    lines = ["\t".join(line.split("\t")[:4] + line.split("\t")[5:]) for line in text.splitlines()]
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"Removed the leakage_w column from {path}")
elif arguments.mode == "bad-row":
    path, text = rewrite("power/instances.tsv")
    lines = text.splitlines()
    fields = lines[1].split("\t")
    lines[1] = "\t".join(fields[:5] + ["n/a"])
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"Wrote n/a as the total of {fields[0]} in {path}")
elif arguments.mode == "drop-row":
    path, text = rewrite("power/instances.tsv")
    lines = text.splitlines()
    dropped = next(index for index, line in enumerate(lines) if re.match(r"hold\d+\t", line))
    print(f"Removed {lines[dropped].split()[0]} from {path}")
    open(path, "w").write("\n".join(lines[:dropped] + lines[dropped + 1:]) + "\n")
elif arguments.mode == "drop-file":
    os.remove(os.path.join(arguments.target, "power/clocks.log"))
    print(f"Left power/clocks.log out of {arguments.target}")
elif arguments.mode == "report-figure":
    path, text = rewrite("report.json")
    report = json.loads(text)
    report["figures"][arguments.figure] *= 1.01
    json.dump(report, open(path, "w"), indent=1)
    print(f"Raised {arguments.figure} by 1 % in {path}")
elif arguments.mode == "activity-line":
    path, text = rewrite("activity/activity.tcl")
    lines = text.splitlines()
    lines.insert(len(lines) // 2, 'set "::so::activity(broken)" {fast 0.5}')
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"Put an activity that is no number into {path}")
else:
    # Keep the limits without their macro estimates
    text = open(arguments.limits).read()
    kept = [line for line in text.splitlines() if not line.startswith("macro_mw.")]
    path = os.path.join(arguments.target, "limits.toml")
    open(path, "w").write("\n".join(kept) + "\n")
    print(f"Wrote {path} without [power] macro_mw")
