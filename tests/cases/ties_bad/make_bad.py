import os
import re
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


def unit(name):
    lane = re.match(r"u_core/g_lane\\?\[(\d+)\\?\]", name)
    if lane:
        return f"lane {lane.group(1)}"
    return name.rsplit("/", 1)[0] if "/" in name else "top"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def place_at(inst, x, y):
    master = inst.getMaster()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - master.getWidth() // 2, y - master.getHeight() // 2)


def spare(inst):
    return re.fullmatch(r"spare_\d+_\d+_[a-z]+\d+", inst.getName()) is not None


# TIE NETS ON CELLS
# Functional ties on cells, and the spares' own ties apart
limit = int(os.environ.get("TIE_MAX_FANOUT", "8"))
nets = []
spare_nets = []
revision_ties = []
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("sg13g2_tie"):
        continue
    if "rev_tie" in inst.getName():
        revision_ties.append(inst)
        continue
    net = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()
    if net is None:
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.getInst().getId() != inst.getId()]
    if net.getBTerms() or not loads or any(iterm.getInst().getMaster().isBlock() for iterm in loads):
        continue
    if all(spare(iterm.getInst()) for iterm in loads):
        spare_nets.append((inst, net, loads))
    elif not any(spare(iterm.getInst()) for iterm in loads):
        nets.append((inst, net, loads))
if not spare_nets or not revision_ties:
    raise SystemExit("the database holds no spare ties or no revision pairs to break")
spare_boxes = [inst.getBBox() for inst in block.getInsts() if spare(inst)]
used = set()

# FANOUT
# Hang flops on the largest tie net, right at the tie, until it has one load
# too many.
tie, net, loads = max(nets, key=lambda entry: len(entry[2]))
used.add(net.getName())
for index in range(limit + 1 - len(loads)):
    flop = odb.dbInst_create(block, db.findMaster("sg13g2_sdfrbpq_1"), f"{loads[0].getInst().getName()}_extra_{index}")
    place_at(flop, *centre(tie))
    flop.findITerm("RESET_B").connect(net)

# DISTANCE
# Move a tie 200 um towards the middle of the core.
tie, net, loads = next(entry for entry in nets if entry[1].getName() not in used)
used.add(net.getName())
core = block.getCoreArea()
x, y = centre(tie)
step = 200 * dbu if x < (core.xMin() + core.xMax()) // 2 else -200 * dbu
place_at(tie, x + step, y)

# UNITS
# Hand a load over to the nearest tie of the same kind in another unit. The
# giving net keeps at least one load, so that its fanout stays legal.
free = [
    (tie, net, loads, centre(tie), unit(loads[0].getInst().getName()))
    for tie, net, loads in nets
    if net.getName() not in used
]
best = None
for tie, net, loads, (tie_x, tie_y), tie_unit in free:
    if len(loads) >= limit:
        continue
    for other_tie, other_net, other_loads, (other_x, other_y), other_unit in free:
        if other_unit == tie_unit or other_tie.getMaster().getName() != tie.getMaster().getName():
            continue
        if len(other_loads) < 2:
            continue
        if abs(other_x - tie_x) + abs(other_y - tie_y) > 60 * dbu:
            continue
        for iterm in other_loads:
            _, x, y = iterm.getAvgXY()
            distance = abs(x - tie_x) + abs(y - tie_y)
            if best is None or distance < best[0]:
                best = (distance, net, other_net, iterm)
if best is None or best[0] > 20 * dbu:
    raise SystemExit("no load of another unit lies within 20 um of a tie")
distance, net, other_net, iterm = best
used.update({net.getName(), other_net.getName()})
iterm.disconnect()
iterm.connect(net)

# BUFFERS
# Put a buffer between a tie and one of its loads.
tie, net, loads = next(entry for entry in nets if entry[1].getName() not in used)
used.add(net.getName())
buffer = odb.dbInst_create(block, db.findMaster("sg13g2_buf_1"), loads[0].getInst().getName() + "_buffer")
place_at(buffer, *centre(tie))
behind = odb.dbNet_create(block, "extra_tie_buffer_out")
loads[0].disconnect()
loads[0].connect(behind)
buffer.findITerm("A").connect(net)
buffer.findITerm("X").connect(behind)

# UNLOADED
# Take every load off a functional tie far from the spares, where it can't
# pass for a spare tie that an ECO has emptied.
def spare_distance(inst):
    x, y = centre(inst)
    return min(max(box.xMin() - x, 0, x - box.xMax()) + max(box.yMin() - y, 0, y - box.yMax()) for box in spare_boxes)


tie, net, loads = next(entry for entry in nets
                       if entry[1].getName() not in used and spare_distance(entry[0]) > 100 * dbu)
used.add(net.getName())
for iterm in loads:
    iterm.disconnect()

# SPARE TIE EMPTIED
# An ECO takes every input off one spare tie. The check must accept that tie.
# A dont_touch cell can't be reconnected, so each spare is released for the
# edit and kept again after it.
tie, net, loads = spare_nets[0]
for iterm in loads:
    inst = iterm.getInst()
    inst.setDoNotTouch(False)
    iterm.disconnect()
    inst.setDoNotTouch(True)

# SPARES
# A functional gate beside a spare tie that drives fewer loads than the bound
# shares that tie.
tie, net, loads = next(entry for entry in spare_nets[1:] if len(entry[2]) <= limit - 2)
gate = odb.dbInst_create(block, db.findMaster("sg13g2_nand2_1"), "extra_spare_tie_load")
place_at(gate, *centre(tie))
gate.findITerm("A").connect(net)
gate.findITerm("B").connect(net)

# REVISION
# Move the unloaded tie of one revision pair 20 um away from its twin.
for inst in revision_ties:
    net = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()
    if net is None or len(net.getITerms()) == 1:
        x, y = centre(inst)
        place_at(inst, x, y + 20 * dbu)
        break

design.writeDb(target)
