#!/usr/bin/env python3
# Scan chain with one broken link
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gatesim  # noqa: E402
import scan_sim  # noqa: E402

parser = argparse.ArgumentParser(description="Break one link of a scan chain")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--mode", choices=["skip", "scan-enable"], default="skip")
arguments = parser.parse_args()

netlist = gatesim.Netlist(arguments.source, gatesim.cell_outputs())
errors = []
traced = scan_sim.trace_chain(netlist, arguments.chain, {}, errors)
if traced is None:
    raise SystemExit(f"chain {arguments.chain} does not trace: {errors}")
elements = traced[0]

# Pick two flops in a row from the middle of the chain
middle = len(elements) // 2
while elements[middle][0] != "flop" or elements[middle + 1][0] != "flop":
    middle += 1
skipped, following = elements[middle][1], elements[middle + 1][1]
text = open(arguments.source).read()


def statement(name):
    start = re.search(rf"^ \S+ \\?{re.escape(name)}\s*\(", text, re.M).start()
    return start, text.index(";", start)


def pin(body, name):
    return re.search(rf"\.{name}\((.*?)\)", body, re.S).group(1)


def replace_pin(body, name, net):
    return re.sub(rf"\.{name}\((.*?)\)", f".{name}({net})", body, count=1, flags=re.S)


start, end = statement(skipped)
body = text[start:end]
if arguments.mode == "skip":
    # Feed the next flop from the skipped flop's scan input and leave that input open
    scan_input = pin(body, "SI")
    text = text[:start] + replace_pin(body, "SI", "break_open ") + text[end:]
    start, end = statement(following)
    text = text[:start] + replace_pin(text[start:end], "SI", scan_input) + text[end:]
    text = text.replace("\n wire ", "\n wire break_open;\n wire ", 1)
    print(f"chain {arguments.chain}: {following} now skips {skipped}, whose SI is open")
else:
    # Hold one flop's scan enable low, so that it captures D while the chain shifts
    text = text[:start] + replace_pin(body, "SE", "break_low ") + text[end:]
    text = text.replace("\n wire ", "\n wire break_low;\n wire ", 1)
    text = text.replace("endmodule", " TIELOx1_ASAP7_75t_L break_tie (.L(break_low));\nendmodule", 1)
    print(f"chain {arguments.chain}: {skipped} has its SE tied low")
open(arguments.target, "w").write(text)
