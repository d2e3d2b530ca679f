#!/usr/bin/env python3
# Transfer word clock check
import re
import sys

WORDS = ("u_cfg_sync.config_word[", "u_cfg_sync.status_word[")
CLOCKS = {"u_cfg_sync.config_word[": "ring_clk", "u_cfg_sync.status_word[": "clk"}


def instances(text):
    pattern = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(\s*\\?([^\s()]+)\s*\)", match.group(3)))
        yield match.group(1), match.group(2), pins


def main():
    if len(sys.argv) != 2:
        print("usage: check_transfer_words.py NETLIST")
        return 2
    netlist = sys.argv[1]
    print(f"Check: transfer word clocks in {netlist}")
    try:
        text = open(netlist).read()
    except OSError as error:
        print(f"FAIL: cannot read the netlist: {error}")
        return 1

    # Collect gated clocks and the transfer word flops
    gated = set()
    flops = []
    for cell, name, pins in instances(text):
        if cell.startswith("ICG") and "GCLK" in pins:
            gated.add(pins["GCLK"])
        for prefix in WORDS:
            if name.startswith(prefix):
                flops.append((prefix, name, pins.get("CLK")))
    print(f"  {len(gated)} gated clocks, {len(flops)} transfer word flops")

    # Require each word on its own ungated clock
    failures = 0
    for prefix in WORDS:
        found = [flop for flop in flops if flop[0] == prefix]
        if not found:
            print(f"FAIL: no flop of {prefix[:-1]}")
            failures += 1
        for _, name, clock in found:
            if clock is None or clock in gated or clock != CLOCKS[prefix]:
                print(f"FAIL: {name} is clocked by {clock}, not by the port {CLOCKS[prefix]}")
                failures += 1
    if failures:
        print(f"CHECK FAIL: {failures} problems")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
