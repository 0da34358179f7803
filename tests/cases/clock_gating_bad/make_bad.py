import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

# UNGATED LANES
# Move every flop of lanes 0 and 1 onto the free core clock.
free_clock = block.findBTerm("clk").getNet()
lanes = ("u_core/g_lane[0].", "u_core/g_lane[1].")
moved = 0
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if inst.getMaster().getName().startswith("sg13g2_sdf") and name.startswith(lanes):
        clock = inst.findITerm("CLK")
        clock.disconnect()
        clock.connect(free_clock)
        moved += 1
print(f"{moved} lane flops moved onto clk")

# THIRD GATE
# Put one more gate in front of a flop that already sits behind two. On a
# layout with its clock tree, buffers lie between the gates and the flops.
def driver_of(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def gate_above(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return None
        if driver.getMaster().getName() == "sg13g2_slgcp_1":
            return driver
        if not driver.getMaster().getName().startswith("sg13g2_buf"):
            return None
        net = driver.findITerm("A").getNet()
    return None


def flop_below(net):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "CLK" and inst.getMaster().getName().startswith("sg13g2_sdf"):
            return inst
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf"):
            found = flop_below(inst.findITerm("X").getNet())
            if found is not None:
                return found
    return None


master = db.findMaster("sg13g2_slgcp_1")
for inst in block.getInsts():
    if inst.getMaster().getName() != "sg13g2_slgcp_1" or gate_above(inst) is None:
        continue
    flop = flop_below(inst.findITerm("GCLK").getNet())
    if flop is None:
        continue
    extra = odb.dbInst_create(block, master, "bad_third_gate")
    net = odb.dbNet_create(block, "bad_third_clock")
    extra.findITerm("CLK").connect(flop.findITerm("CLK").getNet())
    extra.findITerm("GATE").connect(inst.findITerm("GATE").getNet())
    extra.findITerm("SCE").connect(inst.findITerm("SCE").getNet())
    extra.findITerm("GCLK").connect(net)
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(net)
    print(f"{flop.getName()} now behind a third gate")
    break
else:
    sys.exit("no flop behind two gates found")

odb.write_db(db, target)
