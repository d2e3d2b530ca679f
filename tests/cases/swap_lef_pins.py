# Abstract with two south pins swapped

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()


# Find the shape lines of one pin
def shape(name):
    match = re.search(r"  PIN " + re.escape(name) + r"\n.*?(        RECT [^\n]*\n).*?  END " + re.escape(name) + r"\n", text, re.S)
    if match is None:
        sys.exit(f"no pin {name} in {source}")
    return match


first = shape("vtx_data[0]")
second = shape("vtx_data[1]")

# Give each pin the other's shape
swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
           + text[second.end(1):])
open(target, "w").write(swapped)
print(f"Swapped vtx_data[0] and vtx_data[1] into {target}")
