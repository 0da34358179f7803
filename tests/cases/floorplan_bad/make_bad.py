import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()

# UTILIZATION
# Claim the synthesized area that puts the fixed core's starting utilization at
# 54.5%, 1.5 points above the target.
area = odb.dbDoubleProperty.find(block, "synth_cell_area_um2")
core = block.getCoreArea()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock()) / dbu**2
area.setValue(0.545 * core.dx() * core.dy() / dbu**2 - macro_area)

# KEEP-OUTS
# Move one standard cell next to the width table.
macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
width_table = next(inst for name, inst in macros.items() if inst.getMaster().getName().endswith("1024x32_c2_bm_bist"))
cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock())
box = width_table.getBBox()
cell.setLocation(box.xMax() + 10 * dbu, box.yMin() + 10 * dbu)
cell.setPlacementStatus("PLACED")

# PIN SIDES
# Put clk on the west edge.
pin = block.findBTerm("clk").getBPins()[0]
pin_box = pin.getBoxes()[0]
layer = pin_box.getTechLayer()
pin.destroy(pin)
new_pin = odb.dbBPin_create(block.findBTerm("clk"))
odb.dbBox_create(new_pin, layer, 0, 900 * dbu, 200, 900 * dbu + 800)
new_pin.setPlacementStatus("PLACED")

# MACRO ORIENTATION
# Turn a north-row table so that its pins face the die edge.
north = max(macros.values(), key=lambda inst: inst.getBBox().yMax())
location = north.getBBox()
north.setPlacementStatus("PLACED")
north.setOrient("MX")
north.setLocation(location.xMin(), location.yMin())

# SCAN CHAINS
# Add a flop without scan, and cut the fourth chain at its first flop.
master = db.findMaster("sg13g2_dfrbpq_1")
odb.dbInst_create(block, master, "plain_flop")
# The port may meet its input buffer first, so the cut follows buffers.
net = block.findBTerm("scan_in[3]").getNet()
cut = False
while not cut:
    following = None
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD":
            iterm.disconnect()
            cut = True
        elif iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_buf"):
            following = iterm.getInst().findITerm("X").getNet()
    if not cut:
        if following is None:
            raise SystemExit("no scan flop found behind scan_in[3]")
        net = following

# ROUTING LAYERS
# Draw a supply strap on TopMetal2, which belongs to the chip.
vdd = block.findNet("VDD")
swire = odb.dbSWire_create(vdd, "ROUTED")
top2 = db.getTech().findLayer("TopMetal2")
odb.dbSBox_create(swire, top2, 100 * dbu, 100 * dbu, 300 * dbu, 105 * dbu, "STRIPE")

design.writeDb(target)
