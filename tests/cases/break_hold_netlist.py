#!/usr/bin/env python3
# Netlist that the hold breakdown must refuse
import argparse
import re

parser = argparse.ArgumentParser(description="Break a final netlist for the hold breakdown")
parser.add_argument("--mode", choices=("garbage", "unknown-cell", "open-hold"), required=True)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
text = open(arguments.source).read()

# Find the first hold buffer
match = re.search(r"^ (\S+) (hold\d+) \(\.A\((\S+)\),\s*\.Y\((\S+)\)\);", text, re.M)
if match is None:
    raise SystemExit(f"no hold buffer in {arguments.source}")
master, name, _, output = match.groups()

if arguments.mode == "garbage":
    # Put a line that is no Verilog statement after the declarations
    text = text.replace("\n wire ", "\n this line is not verilog;\n wire ", 1)
    print(f"Added a line that is not Verilog into {arguments.target}")
elif arguments.mode == "unknown-cell":
    text = text[:match.start(1)] + master + "_NO_LEF" + text[match.end(1):]
    print(f"Gave {name} the cell {master}_NO_LEF, which no LEF holds, into {arguments.target}")
else:
    # Leave the buffer driving a net of its own with no load
    body = match.group(0).replace(f".Y({output})", ".Y(break_open)")
    text = text[:match.start()] + body + text[match.end():]
    text = text.replace("\n wire ", "\n wire break_open;\n wire ", 1)
    print(f"Left the output of {name} open into {arguments.target}")
open(arguments.target, "w").write(text)
