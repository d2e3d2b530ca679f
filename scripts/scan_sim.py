#!/usr/bin/env python3
# Scan shift simulation
import argparse
import os
import random
import re
import time

import gatesim
from gatesim import CheckError, say

CHAINS = 8


def clock_source(netlist, net):
    """Follow a clock back through buffers, inverters and clock gates to its port, counting inversions."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            return pin, inversions
        if instance == "assign":
            net = netlist.assigns[pin][1]
            continue
        cell = netlist.cells[instance]
        if gatesim.is_buffer(cell):
            inversions += gatesim.is_inverter(cell)
            net = netlist.net(instance, "A")
        elif cell.startswith("ICG"):
            net = netlist.net(instance, "CLK")
        else:
            raise CheckError(f"clock net {net} is driven by {instance} ({cell}), which is no clock cell")
    raise CheckError(f"clock net {net} is in a loop")


def scan_loads(netlist, net):
    """Scan inputs, lockup latches and scan outputs behind a net, through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
            elif instance == "assign":
                stack.append((netlist.assigns[pin][0], parity))
            else:
                cell = netlist.cells[instance]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", instance, parity))
                elif re.match(r"D[HL]L", cell) and pin == "D":
                    found.append(("latch", instance, parity))
                elif gatesim.is_buffer(cell) and pin == "A":
                    output = netlist.net(instance, "Y")
                    if output:
                        stack.append((output, parity ^ gatesim.is_inverter(cell)))
    return found


def trace_chain(netlist, chain, owner, errors):
    """Walk one chain from scan_in to scan_out. Returns its elements and its inversion, or None."""
    net = f"scan_in[{chain}]"
    where = net
    elements = []
    parity = 0
    while True:
        loads = scan_loads(netlist, net)
        if not loads:
            errors.append(f"chain {chain}: {where} reaches no scan input and no scan output")
            return None
        if len(loads) > 1:
            names = ", ".join(name for _, name, _ in loads[:4])
            errors.append(f"chain {chain}: {where} feeds {len(loads)} scan inputs ({names})")
            return None
        kind, name, inversion = loads[0]
        parity ^= inversion
        if kind == "port":
            if name != f"scan_out[{chain}]":
                errors.append(f"chain {chain}: {where} reaches {name}, not scan_out[{chain}]")
                return None
            return elements, parity
        if name in owner:
            errors.append(f"chain {chain}: {name} is already on chain {owner[name]}")
            return None
        owner[name] = chain
        elements.append((kind, name))
        pin = "QN" if kind == "flop" else "Q"
        if kind == "flop":
            parity ^= 1
        net = netlist.net(name, pin)
        where = f"{pin} of {name}"
        if net is None:
            errors.append(f"chain {chain}: {name} has no {pin} net")
            return None


def check_clocks(netlist, chain, elements, errors):
    """Require rising-edge flops and a lockup latch on the launching clock at each change of clock."""
    previous = None
    latch = None
    domains = []
    for kind, name in elements:
        port, inversions = clock_source(netlist, netlist.net(name, "CLK"))
        if kind == "latch":
            latch = (name, port)
            continue
        if inversions % 2:
            errors.append(f"chain {chain}: {name} is clocked on the falling edge of {port}")
        if previous and port != previous[1]:
            if latch is None:
                errors.append(f"chain {chain}: no lockup latch between {previous[0]} on {previous[1]} "
                              f"and {name} on {port}")
            elif latch[1] != previous[1]:
                errors.append(f"chain {chain}: lockup latch {latch[0]} is on {latch[1]}, not on the "
                              f"launching clock {previous[1]}")
        if not domains or domains[-1][0] != port:
            domains.append([port, 0])
        domains[-1][1] += 1
        previous = (name, port)
        latch = None
    if latch is not None:
        errors.append(f"chain {chain}: lockup latch {latch[0]} has no flop after it")
    return domains


def trace(netlist):
    say("Trace: scan chains from scan_in to scan_out")
    errors = []
    owner = {}
    chains = {}
    for chain in range(CHAINS):
        traced = trace_chain(netlist, chain, owner, errors)
        if traced is None:
            continue
        elements, parity = traced
        domains = check_clocks(netlist, chain, elements, errors)
        flops = sum(kind == "flop" for kind, _ in elements)
        latches = len(elements) - flops
        chains[chain] = (flops, parity)
        split = ", ".join(f"{count} on {port}" for port, count in domains)
        say(f"  chain {chain}: {flops} flops ({split}), {latches} lockup latch{'es' if latches != 1 else ''}, "
            f"{'inverting' if parity else 'non-inverting'}")

    # Require every scan flop on a chain
    scan_flops = [name for name, cell in netlist.cells.items() if cell.startswith("SDFH")]
    missing = sorted(name for name in scan_flops if name not in owner)
    for name in missing[:5]:
        errors.append(f"{name} is on no scan chain")
    if len(missing) > 5:
        errors.append(f"{len(missing) - 5} more scan flops are on no scan chain")
    others = sorted(name for name, cell in netlist.cells.items()
                    if re.match(r"(DFF|SDFL|DHL|DLL)", cell) and name not in owner)
    latches = sum(netlist.cells[name].startswith(("DLL", "DHL")) for name in owner)
    say(f"  {len(scan_flops)} scan flops and {latches} lockup latch{'es' if latches != 1 else ''} on the chains, "
        f"{len(others)} other flops and latches off them")
    for error in errors:
        say(f"FAIL: trace: {error}")
    if errors:
        raise CheckError(f"the scan chain trace found {len(errors)} problem{'s' if len(errors) > 1 else ''}")
    return chains


def compare(chains, stimulus, trace_file, cycles):
    lines = open(trace_file).read().split()
    if len(lines) != cycles or any(len(line) != CHAINS for line in lines):
        raise CheckError(f"{trace_file} holds {len(lines)} samples, not {cycles} of {CHAINS} bits")
    failures = 0
    say("Compare: scan_out against scan_in delayed by each chain")
    for chain, (length, parity) in sorted(chains.items()):
        unknown = 0
        wrong = []
        for cycle in range(length, cycles):
            observed = lines[cycle][CHAINS - 1 - chain]
            expected = str(((stimulus[cycle - length] >> chain) & 1) ^ parity)
            if observed not in "01":
                unknown += 1
            if observed != expected:
                wrong.append((cycle, observed, expected))
        compared = cycles - length
        short = compared <= length
        status = "FAIL" if wrong or short else "ok"
        note = ", fewer than the chain holds" if short else ""
        say(f"  {status}: chain {chain}: {compared} bits compared after {length} cycles{note}, {len(wrong)} wrong, "
            f"{unknown} X or Z")
        for cycle, observed, expected in wrong[:3]:
            say(f"    cycle {cycle}: scan_out[{chain}] is {observed}, expected {expected}")
        failures += status == "FAIL"
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a random sequence through every scan chain")
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/gatesim/scan")
    parser.add_argument("--name", default="scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, help="cycles compared past the longest chain, by default its length "
                        "and 64 more; a window no longer than a chain fails")
    parser.add_argument("--timeout", type=int, default=1500)
    arguments = parser.parse_args()
    start = time.time()
    say(f"Check: scan shift simulation of {arguments.netlist}")

    # Prepare and test the cell models
    cells, outputs = gatesim.prepare_models(arguments.build)
    gatesim.check_cells(arguments.build, cells)

    # Trace the chains in the netlist
    netlist = gatesim.Netlist(arguments.netlist, outputs)
    say(f"Netlist: {len(netlist.cells)} instances in {netlist.module}")
    if netlist.module != "pbc_top":
        raise CheckError(f"the netlist's module is {netlist.module}, not pbc_top")
    chains = trace(netlist)

    # Write a random sequence that fills the longest chain and then passes more than its length out
    longest = max(length for length, _ in chains.values())
    cycles = longest + (arguments.window or longest + 64)
    generator = random.Random(arguments.seed)
    stimulus = [generator.randrange(256) for _ in range(cycles)]
    stimulus_file = os.path.join(arguments.build, f"{arguments.name}_stimulus.hex")
    with open(stimulus_file, "w") as handle:
        handle.writelines(f"{word:02x}\n" for word in stimulus)
    say(f"Stimulus: {cycles} cycles from seed {arguments.seed} in {stimulus_file}")

    # Compile and shift
    bench = os.path.join(gatesim.ROOT, "tb", "gate", "scan_tb.sv")
    image = gatesim.compile_bench(arguments.build, arguments.name, bench, arguments.netlist, cells)
    trace_file = os.path.join(arguments.build, f"{arguments.name}_trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    log = os.path.join(arguments.build, f"{arguments.name}_sim.log")
    gatesim.run(["vvp", "-n", image, f"+stimulus={os.path.abspath(stimulus_file)}",
                 f"+trace={os.path.abspath(trace_file)}", f"+cycles={cycles}"], log, arguments.timeout,
                echo="Shift:")
    if "Shift: done" not in open(log).read():
        raise CheckError(f"the simulation did not finish, see {log}")

    failures = compare(chains, stimulus, trace_file, cycles)
    say(f"Time: {time.time() - start:.0f} s in all")
    if failures:
        say(f"CHECK FAIL: {failures} of {len(chains)} chains differ from their trace")
        return 1
    say(f"CHECK PASS: {len(chains)} chains shift as traced")
    return 0


if __name__ == "__main__":
    gatesim.main_wrapper(main)
