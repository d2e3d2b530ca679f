# Netlist with one register file macro deleted

import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# Cut the first fakeregfile_128x64 instance, from its cell name to the closing bracket of its pins
match = re.search(r"^ fakeregfile_128x64 (\S+) .*?\);\n", text, re.S | re.M)
if match is None:
    sys.exit(f"no fakeregfile_128x64 instance in {source}")
open(target, "w").write(text[:match.start()] + text[match.end():])
print(f"Deleted {match.group(1)} into {target}")
