# Clock trees that miss the insertion and skew targets

import os
import sys

import odb

source, folder = sys.argv[1:]
os.makedirs(folder, exist_ok=True)
STAGES = 12


def read(path):
    db = odb.dbDatabase.create()
    return odb.read_db(db, path)


def delay_chain(db, block, net, loads, prefix, x, y):
    """Put a chain of delay cells between a net and some of its loads"""
    master = db.findMaster("HB4xp67_ASAP7_75t_L")
    net.setDoNotTouch(False)
    for stage in range(STAGES):
        inst = odb.dbInst.create(block, master, f"{prefix}_{stage}")
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        inst.findITerm("A").connect(net)
        net = odb.dbNet.create(block, f"{prefix}_net{stage}")
        net.setSigType("CLOCK")
        inst.findITerm("Y").connect(net)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(net)


# Delay the clock pin of one staged SRAM behind its tap
db = read(source)
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256")
pin = macro.findITerm("clk")
if pin.getNet() is None:
    sys.exit(f"{macro.getName()}/clk is not connected")
box = pin.getBBox()
delay_chain(db, block, pin.getNet(), [pin], "late_sram", box.xMin(), box.yMin())
odb.write_db(db, os.path.join(folder, "late_sram.odb"))
print(f"Wrote late_sram.odb with {STAGES} delay cells ahead of {macro.getName()}/clk")

# Delay every sink of clk at the port
db = read(source)
block = db.getChip().getBlock()
port = block.findBTerm("clk")
box = port.getBBox()
net = port.getNet()
delay_chain(db, block, net, [iterm for iterm in net.getITerms() if iterm.isInputSignal()], "late_root",
            box.xMin(), block.getCoreArea().yMax() - 1000)
odb.write_db(db, os.path.join(folder, "late_root.odb"))
print(f"Wrote late_root.odb with {STAGES} delay cells after the clk port")

# Leave the clock pin of one dedupe SRAM open
db = read(source)
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_32x46")
pin = macro.findITerm("clk")
pin.getNet().setDoNotTouch(False)
pin.disconnect()
odb.write_db(db, os.path.join(folder, "open_sram.odb"))
print(f"Wrote open_sram.odb with {macro.getName()}/clk open")
