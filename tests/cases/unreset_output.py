#!/usr/bin/env python3
# Control output flop without its reset
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gatesim  # noqa: E402

OUTPUT = "vtx_ready"


def nearest_flop(netlist, port):
    """The scan flop nearest to an output port, searching back through logic cells."""
    level = [port]
    seen = set(level)
    while level:
        flops = []
        following = []
        for net in level:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                following.append(netlist.assigns[driver[1]][1])
                continue
            instance = driver[0]
            cell = netlist.cells[instance]
            if cell.startswith("SDFH"):
                flops.append(instance)
            elif not re.match(r"(DFF|DLL|DHL|ICG|fake)", cell):
                for pin, nets in netlist.pins[instance].items():
                    if pin != driver[1]:
                        following.extend(nets)
        if flops:
            return sorted(flops)[0]
        level = [net for net in following if net not in seen]
        seen.update(level)
    raise SystemExit(f"no scan flop drives {port}")


source, target = sys.argv[1], sys.argv[2]
netlist = gatesim.Netlist(source, gatesim.cell_outputs())
flop = nearest_flop(netlist, OUTPUT)
text = open(source).read()

# Feed the flop its own output through an inverter, so that it holds whatever it powers up with
start = re.search(rf"^ \S+ \\?{re.escape(flop)}\s*\(", text, re.M).start()
end = text.index(";", start)
body = text[start:end]
output = re.search(r"\.QN\((.*?)\)", body, re.S).group(1)
held = re.sub(r"\.D\((.*?)\)", ".D(unreset_hold )", body, count=1, flags=re.S)
text = text[:start] + held + text[end:]
text = text.replace("\n wire ", "\n wire unreset_hold;\n wire ", 1)
inverter = f" INVx1_ASAP7_75t_L unreset_inverter (.A({output}),\n    .Y(unreset_hold));\n"
text = text.replace("endmodule", inverter + "endmodule", 1)
open(target, "w").write(text)
print(f"{flop} behind {OUTPUT} now holds its power-up value")
