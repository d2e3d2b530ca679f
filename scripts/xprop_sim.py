#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import os
import time

import gatesim
from gatesim import CheckError, say

# Outputs that must be known once both resets have ended
CONTROL = ["vtx_ready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "desc_valid", "ring_out_valid"]
CONSTANT = ["axi_awsize", "axi_awburst", "axi_wstrb"]

# Outputs that the reset pins force low, each with its pin
FORCED = {"vtx_ready": "rst_n", "axi_awvalid": "rst_n", "axi_wvalid": "rst_n", "axi_bready": "rst_n",
          "desc_valid": "rst_n", "ring_out_valid": "ring_rst_n"}

# Outputs that may stay unknown, and why
DATA = {"axi_awaddr": "read with axi_awvalid", "axi_awlen": "read with axi_awvalid",
        "axi_wdata": "read with axi_wvalid", "desc_data": "read with desc_valid",
        "ring_out_data": "read with ring_out_valid", "scan_out": "read only in shift"}

CYCLES = 1200


def unknown(value):
    return any(bit not in "01" for bit in value)


def read_trace(path, cycles):
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("names: "):
        raise CheckError(f"{path} has no header")
    names = lines[0].split()[1:]
    samples = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(names):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(names)}")
        samples.append(dict(zip(names, fields)))
    if len(samples) != cycles:
        raise CheckError(f"{path} holds {len(samples)} samples, not {cycles}")
    return samples


def check(samples):
    failures = []
    after = [sample for sample in samples if sample["rst_n"] == "1" and sample["ring_rst_n"] == "1"]
    if not after or any(sample["rst_n"] != "1" or sample["ring_rst_n"] != "1"
                        for sample in samples[samples.index(after[0]):]):
        raise CheckError("the resets were not released for good during the run")
    released = float(after[0]["time"])
    say(f"Check: {len(samples) - len(after)} samples in reset, {len(after)} after both resets "
        f"ended at {released:.2f} ns")

    # Require the forced outputs low while their own reset pin is asserted, from before the first clock edge
    for output, pin in FORCED.items():
        during = [sample for sample in samples if sample[pin] == "0"]
        wrong = [sample for sample in during if sample[output] != "0"]
        if not during:
            failures.append(f"{output}: no sample with {pin} asserted")
        elif wrong:
            failures.append(f"{output} is {wrong[0][output]} at {wrong[0]['time']} ns while {pin} is asserted "
                            f"({len(wrong)} of {len(during)} samples)")

    # Require known control and constant outputs after the resets
    results = []
    for output in CONTROL + CONSTANT:
        bad = [sample for sample in after if unknown(sample[output])]
        rises = [sample for sample in samples if "1" in sample[output]]
        first = f"first high at {rises[0]['time']} ns" if rises and output in CONTROL else ""
        if bad:
            failures.append(f"{output} is {bad[0][output]} at {bad[0]['time']} ns, after the resets "
                            f"({len(bad)} of {len(after)} samples)")
            results.append((output, "FAIL", f"{len(bad)} samples X or Z"))
        else:
            value = after[-1][output] if output in CONSTANT else first or "low throughout"
            results.append((output, "ok", value))

    # Report the data outputs only
    for output, reason in DATA.items():
        bad = sum(unknown(sample[output]) for sample in after)
        results.append((output, "not checked", f"{reason}, X or Z in {bad} of {len(after)} samples"))

    say("Outputs after the resets:")
    width = max(len(output) for output, _, _ in results)
    for output, status, note in results:
        say(f"  {output:<{width}}  {status:<11}  {note}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist in four states and look for unknown outputs")
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/gatesim/xprop")
    parser.add_argument("--name", default="xprop")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()
    say(f"Check: four-state reset simulation of {arguments.netlist}")

    # Prepare and test the cell models
    cells, outputs = gatesim.prepare_models(arguments.build)
    gatesim.check_cells(arguments.build, cells)

    # Every output of the netlist must have a class
    netlist = gatesim.Netlist(arguments.netlist, outputs)
    say(f"Netlist: {len(netlist.cells)} instances in {netlist.module}")
    ports = {name for name, kind in netlist.ports.items() if kind == "output"}
    classified = set(CONTROL) | set(CONSTANT) | set(DATA)
    if ports != classified:
        raise CheckError(f"outputs without a class: {sorted(ports - classified)}, "
                         f"classified but missing: {sorted(classified - ports)}")
    del netlist

    # Compile and reset
    bench = os.path.join(gatesim.ROOT, "tb", "gate", "xprop_tb.sv")
    image = gatesim.compile_bench(arguments.build, arguments.name, bench, arguments.netlist, cells)
    trace_file = os.path.join(arguments.build, f"{arguments.name}_trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    log = os.path.join(arguments.build, f"{arguments.name}_sim.log")
    gatesim.run(["vvp", "-n", image, f"+trace={os.path.abspath(trace_file)}", f"+cycles={CYCLES}"], log,
                arguments.timeout, echo="Reset:")
    if "Reset: done" not in open(log).read():
        raise CheckError(f"the simulation did not finish, see {log}")

    failures = check(read_trace(trace_file, CYCLES))
    say(f"Time: {time.time() - start:.0f} s in all")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"CHECK FAIL: {len(failures)} problem{'s' if len(failures) > 1 else ''}")
        return 1
    say(f"CHECK PASS: {len(CONTROL)} control and {len(CONSTANT)} constant outputs known after the resets")
    return 0


if __name__ == "__main__":
    gatesim.main_wrapper(main)
