import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {spec: layout.layer(*spec) for spec in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3)}


def box(cell, spec, x0, y0, x1, y1):
    cell.shapes(layers[spec]).insert(db.DBox(x0, y0, x1, y1))


def gate_on_plate(cell, plate_width):
    box(cell, ACTIV, 0, 0, 2, 1)
    box(cell, GATPOLY, 0.5, -0.5, 1.5, 2.0)
    box(cell, CONT, 0.92, 1.42, 1.08, 1.58)
    box(cell, METAL1, 0.5, 1.2, 1.5, 1.8)
    box(cell, VIA1, 0.905, 1.405, 1.095, 1.595)
    box(cell, METAL2, 0.5, 1.2, 0.5 + plate_width, 16.2)


def diode(cell, x, y):
    box(cell, ACTIV, x, y, x + 1, y + 1)
    box(cell, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, METAL1, x + 0.2, y + 0.2, x + 0.8, y + 0.8)


# Four gates of 1 um2, each on a Metal2 plate. A has 300 um2 and no diode. B
# is A with a diode joined on Metal1, which protects it. C is A with a diode
# joined only on Metal3, which the kit's deck accepts. D has 210 um2, over the
# limit of 200 and within the 220 that may stand.
cells = {}
for name in "ABCD":
    cells[name] = layout.create_cell(name)

gate_on_plate(cells["A"], 20.0)

gate_on_plate(cells["B"], 20.0)
diode(cells["B"], -3.0, 1.0)
box(cells["B"], METAL1, -2.8, 1.2, 1.5, 1.8)

gate_on_plate(cells["C"], 20.0)
diode(cells["C"], -3.0, -3.0)
box(cells["C"], VIA1, -2.595, -2.595, -2.405, -2.405)
box(cells["C"], METAL2, -2.8, -2.8, -2.2, -2.2)
box(cells["C"], VIA2, -2.595, -2.595, -2.405, -2.405)
box(cells["C"], METAL3, -2.8, -2.8, 3.0, -2.2)
box(cells["C"], METAL3, 2.4, -2.8, 3.0, 3.0)
box(cells["C"], VIA2, 2.605, 2.605, 2.795, 2.795)

gate_on_plate(cells["D"], 14.0)

for index, name in enumerate("ABCD"):
    top.insert(db.DCellInstArray(cells[name].cell_index(), db.DTrans(index * 40.0, 0.0)))

layout.write(sys.argv[1])
