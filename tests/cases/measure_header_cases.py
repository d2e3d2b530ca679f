#!/usr/bin/env python3
# Workload logs that miss the header deadline figure or its limit

import os
import re
import sys

source, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
text = open(source).read()
line = re.compile(r"^FIGURE header_cycles_max \d+$", re.M)
if len(line.findall(text)) != 1:
    sys.exit(f"{source} has no single FIGURE header_cycles_max line")

# Drop the figure
with open(os.path.join(folder, "no_figure.log"), "w") as handle:
    handle.write(line.sub("", text))
print("Wrote no_figure.log without the header figure")

# Report one cycle over the deadline
with open(os.path.join(folder, "late_header.log"), "w") as handle:
    handle.write(line.sub("FIGURE header_cycles_max 33", text))
print("Wrote late_header.log with the header figure at 33 cycles")
