# Hand-off constraints that a plain session cannot read, or that time a port otherwise

import argparse

LINES = {
    "source": "source /opt/signoff/sdc.tcl",
    "proc": "set_input_delay 400 {*}[at_mean_arrival clk] -max [get_ports {vtx_valid}]",
    "port": "set_input_delay 400 -clock [get_clocks {clk}] -max [get_ports {vtx_spare}]",
    "budget": "set_output_delay 400 -clock [get_clocks {clk}] -max [get_ports {vtx_ready}]",
}

parser = argparse.ArgumentParser()
parser.add_argument("--mode", choices=sorted(LINES), required=True)
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()
lines = open(arguments.source).read().splitlines()

# Source the file where the flow does, after the units, and add the others at the end
units = "set_units -time ps -capacitance fF"
if lines.count(units) != 1:
    raise SystemExit(f"no single set_units line in {arguments.source}")
place = lines.index(units) + 1 if arguments.mode == "source" else len(lines)
lines.insert(place, LINES[arguments.mode])
open(arguments.target, "w").write("\n".join(lines) + "\n")
print(f"Added '{LINES[arguments.mode]}' at line {place + 1} into {arguments.target}")
