import math
import os
import sys

import numpy
from openroad import Design, Tech

database, output = sys.argv[1], sys.argv[2]
reach = float(os.environ["SPARE_REACH"])
halo = float(os.environ["MACRO_HALO"])

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_box = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)


def box_of(inst, margin=0.0):
    box = inst.getBBox()
    return (box.xMin() / dbu - margin, box.yMin() / dbu - margin, box.xMax() / dbu + margin, box.yMax() / dbu + margin)


macros = [box_of(inst, halo) for inst in block.getInsts() if inst.getMaster().isBlock()]
south = [box for box in macros if box[1] + halo <= core_box[1] + 1e-3]
north = [box for box in macros if box[3] - halo >= core_box[3] - 1e-3]
middle = [box for box in macros if box not in south and box not in north]

# REGIONS
# The band between the macro rows, and the gaps between the macros of each row
# (the pin channels among them) up to the core edge.
band = (core_box[0], max(box[3] for box in south), core_box[2], min(box[1] for box in north))
regions = [("band", band)]
for side, strip, y0, y1 in (("south", south, core_box[1], band[1]), ("north", north, band[3], core_box[3])):
    x = core_box[0]
    for box in sorted(strip):
        if box[0] - x > 1.0:
            regions.append((side, (x, y0, box[0], y1)))
        x = max(x, box[2])
    if core_box[2] - x > 1.0:
        regions.append((side, (x, y0, core_box[2], y1)))


# FITTED GRID
# The fewest points whose spacing keeps every point of the region within the
# reach of one of them.
def fitted(region):
    x0, y0, x1, y1 = region
    width, height = x1 - x0, y1 - y0
    best = None
    for columns in range(1, int(width / 10) + 2):
        room = reach - width / columns / 2
        if room <= 0:
            continue
        rows = max(1, math.ceil(height / 2 / room))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    columns, rows = best
    return [(x0 + (i + 0.5) * width / columns, y0 + (j + 0.5) * height / rows)
            for j in range(rows) for i in range(columns)]


points = []
for name, region in regions:
    points += [(x, y, name) for x, y in fitted(region)]


# ROW SAMPLES
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
samples = []
for x0, y0, x1, y1 in rows:
    for x in numpy.arange(x0 + 2.5, x1, 5.0):
        samples.append((x, (y0 + y1) / 2))
samples = numpy.array(samples)


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def on_rows(x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rows)


# MACRO IN THE BAND
# A point that falls on the middle macro or its halo moves to the nearest edge
# of the halo, so that the cells around it stay covered.
for index, (x, y, name) in enumerate(points):
    for box in middle:
        if inside(x, y, box):
            moves = [(x - box[0], box[0] - 20.0, y), (box[2] - x, box[2] + 20.0, y),
                     (y - box[1], x, box[1] - 20.0), (box[3] - y, x, box[3] + 20.0)]
            _, new_x, new_y = min(moves)
            points[index] = (new_x, new_y, "moved")


def distances(chosen):
    centres = numpy.array([(x, y) for x, y, _ in chosen])
    gaps = numpy.abs(samples[:, None, 0] - centres[None, :, 0]) + numpy.abs(samples[:, None, 1] - centres[None, :, 1])
    return gaps.min(axis=1)


# PRUNING
# Moved points and those of the macro rows go where others already cover them;
# the band keeps its grid.
for kind in ("moved", "north", "south"):
    for point in [point for point in points if point[2] == kind]:
        rest = [other for other in points if other is not point]
        if distances(rest).max() <= reach:
            points = rest

# FILLING
# Any row sample still out of reach gets a point of its own.
while True:
    gaps = distances(points)
    if gaps.max() <= reach:
        break
    x, y = samples[int(gaps.argmax())]
    points.append((float(x), float(y), "added"))

for x, y, name in points:
    if not on_rows(x, y):
        sys.exit(f"spare_grid: point ({x:.1f}, {y:.1f}) of {name} lies off the rows")

# NAMES
# Columns and rows count the distinct x and y positions from the south-west.
xs = sorted({round(x) for x, _, _ in points})
ys = sorted({round(y) for _, y, _ in points})
with open(output, "w") as out:
    for x, y, name in sorted(points, key=lambda point: (round(point[1]), round(point[0]))):
        out.write(f"{xs.index(round(x))} {ys.index(round(y))} {x:.2f} {y:.2f} {name}\n")
counts = {}
for _, _, name in points:
    counts[name] = counts.get(name, 0) + 1
print(f"spare_grid: {len(points)} clusters ({', '.join(f'{k} {v}' for k, v in sorted(counts.items()))}),"
      f" farthest row point {distances(points).max():.1f} um (reach {reach} um)")
