import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

source, target, case = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
SPARE = re.compile(r"spare_(\d+)_(\d+)_[a-z]+\d+")

clusters = defaultdict(list)
for inst in block.getInsts():
    match = SPARE.fullmatch(inst.getName())
    if match:
        clusters[f"{match.group(1)}_{match.group(2)}"].append(inst)
if not clusters:
    raise SystemExit("the database holds no spare clusters to break")


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# REMOVED CLUSTER
# The cluster with the most logic cells within 50 um of its centre goes, so
# that those cells fall out of reach of the others.
if case == "cluster":
    cells = [centre(inst.getBBox()) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not SPARE.fullmatch(inst.getName())
             and any(mterm.getIoType() == "OUTPUT" for mterm in inst.getMaster().getMTerms())]
    crowd = {}
    for name, members in clusters.items():
        boxes = [inst.getBBox() for inst in members]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        crowd[name] = sum(1 for cell_x, cell_y in cells if abs(cell_x - x) + abs(cell_y - y) <= 50 * dbu)
    removed = max(sorted(crowd), key=crowd.get)
    for inst in clusters[removed]:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    item = f"cluster {removed} of the grid is missing"

# OPEN INPUT
# One input of a NAND2 leaves its tie. A dont_touch cell can't be reconnected,
# so the cell is released for the edit and kept again after it.
elif case == "open":
    nand = next(inst for inst in clusters[sorted(clusters)[0]] if inst.getName().endswith("_nand1"))
    nand.setDoNotTouch(False)
    nand.findITerm("B").disconnect()
    nand.setDoNotTouch(True)
    item = f"{nand.getName()}/B is open"
else:
    raise SystemExit(f"unknown case {case}")

print(item)
with open(os.path.splitext(target)[0] + ".item", "w") as stream:
    stream.write(item + "\n")
design.writeDb(target)
