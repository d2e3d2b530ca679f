# Timing model with one port removed, or with one arc made too slow

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--mode", choices=("drop-port", "slow-arc"), required=True)
parser.add_argument("--port", default="vtx_ready")
parser.add_argument("--delay-ps", type=float, default=400.0)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
text = open(arguments.source).read()


# Find a pin group and its closing brace
def pin_group(name):
    start = text.find(f'\n    pin("{name}") {{')
    if start < 0:
        raise SystemExit(f"no pin {name} in {arguments.source}")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return start, end + 1
    raise SystemExit(f"pin {name} is not closed in {arguments.source}")


start, end = pin_group(arguments.port)
if arguments.mode == "drop-port":
    broken = text[:start] + text[end:]
    print(f"Removed port {arguments.port} into {arguments.target}")
else:
    # Add the delay to every clock-to-output value of the pin
    def slower(match):
        values = ",".join(f"{float(value) + arguments.delay_ps:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'
    group = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)', slower, text[start:end])
    if group == text[start:end]:
        raise SystemExit(f"{arguments.port} has no clock-to-output arc in {arguments.source}")
    broken = text[:start] + group + text[end:]
    print(f"Made the clock-to-output arc of {arguments.port} {arguments.delay_ps} ps slower into {arguments.target}")
open(arguments.target, "w").write(broken)
