#!/usr/bin/env python3
# Transfer word behind a clock gate
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find a gated clock and the first configuration word flop
gated = re.search(r"\.GCLK\(\s*(\\?\S+)\s*\)", text).group(1)
flop = re.search(r"\\u_cfg_sync\.config_word\[\d+\]\S*\s*\((.*?)\);", text, re.S)
body = flop.group(0)
moved = re.sub(r"\.CLK\(\s*\S+\s*\)", lambda match: f".CLK({gated} )", body, count=1)

# Write the netlist with that flop moved behind the gate
open(target, "w").write(text.replace(body, moved, 1))
print(f"moved {body.split()[0]} onto {gated}")
