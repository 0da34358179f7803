import argparse
import os
import re
from collections import Counter, defaultdict

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--grid", help="the flow's spare grid (default: spare_grid.txt beside the database)")
arguments = parser.parse_args()

CLUSTER = {
    "inv": ("sg13g2_inv_1", 2),
    "nand": ("sg13g2_nand2_1", 2),
    "nor": ("sg13g2_nor2_1", 2),
    "andnot": ("sg13g2_nor2b_1", 2),
    "aoi": ("sg13g2_a21oi_1", 1),
    "mux": ("sg13g2_mux2_1", 1),
    "xor": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_2", 1),
    "flop": ("sg13g2_sdfrbpq_1", 1),
    "diode": ("sg13g2_antennanp", 1),
}
SPARE = re.compile(r"spare_(\d+)_(\d+)_([a-z]+)(\d+)")
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
reach_limit = 200.0

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def verdict(check, problems, summary):
    if problems:
        failures.append(check)
        print(f"FAIL {check}: {summary}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     and {len(problems) - 20} more")
    else:
        print(f"PASS {check}: {summary}")


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0].getInst() if len(drivers) == 1 and not net.getBTerms() else None


# CLUSTERS
clusters = defaultdict(dict)
for inst in block.getInsts():
    match = SPARE.fullmatch(inst.getName())
    if match:
        column, row, function, index = match.groups()
        clusters[(int(column), int(row))][(function, int(index))] = inst
spares = [inst for cells in clusters.values() for inst in cells.values()]

grid_file = arguments.grid or os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "spare_grid.txt")
grid = set()
count_problems = []
if os.path.exists(grid_file):
    with open(grid_file) as stream:
        for line in stream:
            column, row = line.split()[:2]
            grid.add((int(column), int(row)))
else:
    count_problems.append(f"no spare grid at {grid_file}")
count_problems += [f"cluster {column}_{row} of the grid is missing" for column, row in sorted(grid - set(clusters))]
count_problems += [f"cluster {column}_{row} is not on the grid" for column, row in sorted(set(clusters) - grid)]
verdict("count", count_problems, f"{len(clusters)} clusters with {len(spares)} cells, {len(grid)} points on the grid")

# CELLS BY FUNCTION
expected = {(function, index): master for function, (master, number) in CLUSTER.items() for index in range(number)}
found = Counter()
cell_problems = []
for (column, row), cells in sorted(clusters.items()):
    for key, inst in cells.items():
        master = inst.getMaster().getName()
        if key not in expected:
            cell_problems.append(f"{inst.getName()} is not a cell of the cluster")
        elif master != expected[key]:
            cell_problems.append(f"{inst.getName()} is {master}, not {expected[key]}")
        else:
            found[key[0]] += 1
    for function, index in sorted(set(expected) - set(cells)):
        cell_problems.append(f"spare_{column}_{row}_{function}{index} is missing")
print(f"{'function':<8} {'master':<18} {'per cluster':>11} {'found':>6}")
for function, (master, number) in CLUSTER.items():
    print(f"{function:<8} {master:<18} {number:>11} {found[function]:>6}")
print(f"{'total':<8} {'':<18} {len(expected):>11} {sum(found.values()):>6}")
verdict("cells", cell_problems, f"{len(clusters)} clusters of {len(expected)} cells each")

# PLACEMENT
placement_problems = [f"{inst.getName()} is {inst.getPlacementStatus()}" for inst in spares if not inst.isFixed()]
placement_problems += [f"{inst.getName()} is not dont_touch" for inst in spares if not inst.isDoNotTouch()]
verdict("placement", placement_problems, f"{len(spares)} spares fixed and dont_touch")

# CONNECTIONS
# Every input is on a tie net, the flop's reset on a tie-high and the rest on a
# tie-low; every output is unloaded.
input_problems = []
output_problems = []
inputs = 0
for inst in spares:
    for iterm in inst.getITerms():
        name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        net = iterm.getNet()
        if iterm.isInputSignal():
            inputs += 1
            wanted = TIE_HIGH if iterm.getMTerm().getName() == "RESET_B" else TIE_LOW
            source = None if net is None else driver(net)
            if net is None:
                input_problems.append(f"{name} is open")
            elif source is None or source.getMaster().getName() != wanted:
                held = "no single driver" if source is None else source.getMaster().getName()
                input_problems.append(f"{name} is on {net.getName()} ({held}), not on a {wanted}")
        elif iterm.isOutputSignal() and net is not None:
            loads = len(net.getITerms()) - 1 + len(net.getBTerms())
            if loads > 0:
                output_problems.append(f"{name} drives {loads} loads on {net.getName()}")
verdict("inputs", input_problems, f"{inputs - len(input_problems)} of {inputs} spare inputs on a tie of their polarity")
verdict("outputs", output_problems, f"{len(output_problems)} spare outputs drive a load")


# SCAN AND CLOCK
# A spare flop stays out of the chains and behind no clock gate: scan data,
# scan enable and clock on a tie-low, the output unloaded.
def tied_low(inst, pin):
    net = inst.findITerm(pin).getNet()
    source = None if net is None else driver(net)
    return source is not None and source.getMaster().getName() == TIE_LOW


flops = [inst for inst in spares if inst.getMaster().getName() == CLUSTER["flop"][0]]
scan_problems = []
clock_problems = []
for inst in flops:
    output = inst.findITerm("Q").getNet()
    if not (tied_low(inst, "SCD") and tied_low(inst, "SCE")) or (output is not None and len(output.getITerms()) > 1):
        scan_problems.append(f"{inst.getName()} may sit in a scan chain")
    if not tied_low(inst, "CLK"):
        clock_problems.append(f"{inst.getName()} has a clock")
verdict("scan", scan_problems, f"{len(flops) - len(scan_problems)} of {len(flops)} spare flops out of the chains")
verdict("clock", clock_problems, f"{len(flops) - len(clock_problems)} of {len(flops)} spare flops with the clock tied low")

# COVERAGE
# Every placed logic cell lies within reach of a cluster centre, measured
# centre to centre. Fillers, decaps and diodes drive nothing and are left out.
centres = []
for (column, row), cells in sorted(clusters.items()):
    boxes = [inst.getBBox() for inst in cells.values()]
    x_min, y_min = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
    x_max, y_max = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)
    centres.append((f"{column}_{row}", (x_min + x_max) / 2, (y_min + y_max) / 2))
spare_ids = {inst.getId() for inst in spares}
coverage_problems = []
farthest = (0.0, "", "")
covered = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.getId() in spare_ids or not inst.isPlaced():
        continue
    if not any(mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms()):
        continue
    x, y = centre(inst.getBBox())
    distance, cluster = min([((abs(x - cx) + abs(y - cy)) / dbu, name) for name, cx, cy in centres],
                            default=(0.0, ""))
    covered += 1
    if distance > farthest[0]:
        farthest = (distance, inst.getName(), cluster)
    if distance > reach_limit:
        coverage_problems.append(f"{inst.getName()} ({master.getName()}) lies {distance:.1f} um from cluster {cluster}")
if not centres or not covered:
    verdict("coverage", ["no spare cluster or no placed logic cell"], f"{covered} placed logic cells, {len(centres)} clusters")
else:
    verdict(
        "coverage",
        coverage_problems,
        f"{covered} placed logic cells, largest distance {farthest[0]:.1f} um ({farthest[1]} to cluster {farthest[2]}), "
        f"bound {reach_limit:.0f} um",
    )

raise SystemExit(1 if failures else 0)
