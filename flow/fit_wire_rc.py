import argparse
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("spef")
parser.add_argument("--corner", nargs=2, action="append", metavar=("CORNER", "SPEF"), required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args(sys.argv[1:])

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]

# WIRE LENGTH AND CUTS BY LAYER
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
decoder_ops = odb.dbWireDecoder
via_cuts = {}
nets = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths = dict.fromkeys(ROUTING, 0.0)
    cuts = dict.fromkeys(CUTS, 0)
    decoder = decoder_ops()
    decoder.begin(wire)
    layer = None
    previous = None
    operation = decoder.next()
    while operation != decoder_ops.END_DECODE:
        if operation in (decoder_ops.PATH, decoder_ops.JUNCTION, decoder_ops.SHORT):
            layer = decoder.getLayer().getName()
            previous = None
        elif operation in (decoder_ops.POINT, decoder_ops.POINT_EXT):
            point = decoder.getPoint() if operation == decoder_ops.POINT else decoder.getPoint_ext()[:2]
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / dbu
            previous = point
        elif operation == decoder_ops.TECH_VIA:
            via = decoder.getTechVia()
            name = via.getName()
            if name not in via_cuts:
                counted = {}
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer.getType() == "CUT":
                        counted[box_layer.getName()] = counted.get(box_layer.getName(), 0) + 1
                via_cuts[name] = counted
            for cut, number in via_cuts[name].items():
                if cut in cuts:
                    cuts[cut] += number
            top = via.getTopLayer().getName()
            bottom = via.getBottomLayer().getName()
            layer = bottom if layer == top else top
        elif operation == decoder_ops.VIA:
            raise SystemExit(f"block via on net {net.getName()} not handled")
        operation = decoder.next()
    nets[net.getName().replace("\\", "")] = (lengths, cuts, net.getSigType() == "CLOCK")

# SPEF TOTALS
names = {}
scale = None
totals = {}
with open(arguments.spef) as spef:
    section = None
    current = None
    for line in spef:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            current = names.get(fields[1], fields[1]).replace("\\", "")
            totals[current] = [float(fields[2]) * scale, 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            section = None
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif section == "map" and line.startswith("*"):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
            else:
                section = None
        elif section == "res":
            fields = line.split()
            if len(fields) >= 4:
                totals[current][1] += float(fields[3])
if scale is None:
    raise SystemExit("no *C_UNIT in " + arguments.spef)

# CORNER SCALES
# Sign-off writes one set of wires for every corner and scales only the
# capacitance unit, so each corner's factor is read from its SPEF header.
corner_scales = {}
for corner, path in arguments.corner:
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                corner_scales[corner] = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()] / scale
                break
        else:
            raise SystemExit("no *C_UNIT in " + path)

# LEAST SQUARES
rows_signal, rows_clock = [], []
for name, (lengths, cuts, is_clock) in nets.items():
    if name not in totals:
        continue
    total_length = sum(lengths.values())
    if total_length < 5.0:
        continue
    capacitance, resistance = totals[name]
    row = ([lengths[layer] for layer in ROUTING], [cuts[cut] for cut in CUTS], capacitance, resistance)
    (rows_clock if is_clock else rows_signal).append(row)
if len(rows_signal) < 1000:
    raise SystemExit(f"only {len(rows_signal)} routed signal nets matched the SPEF")

def fit(rows):
    length = numpy.array([row[0] for row in rows])
    cuts = numpy.array([row[1] for row in rows], dtype=float)
    capacitance = numpy.array([row[2] for row in rows])
    resistance = numpy.array([row[3] for row in rows])
    used = length.sum(axis=0) > 1.0
    per_um_c = numpy.zeros(len(ROUTING))
    solution, *_ = numpy.linalg.lstsq(length[:, used], capacitance, rcond=None)
    per_um_c[used] = solution
    design = numpy.hstack([length[:, used], cuts])
    solution, *_ = numpy.linalg.lstsq(design, resistance, rcond=None)
    per_um_r = numpy.zeros(len(ROUTING))
    per_um_r[used] = solution[:used.sum()]
    per_cut = solution[used.sum():]
    share = length.sum(axis=0) / length.sum()
    average_c = capacitance.sum() / length.sum()
    average_r = (resistance.sum() - (cuts @ per_cut).sum()) / length.sum()
    residual = capacitance - length @ per_um_c
    return per_um_c, per_um_r, per_cut, share, average_c, average_r, residual, capacitance, length

signal = fit(rows_signal)
clock = fit(rows_clock) if len(rows_clock) > 20 else None

# REPORT AND TCL
# Units are the Liberty's: kilohm and picofarad per micron, kilohm per cut. The
# signal and clock averages leave the vias out. Their count follows the pins
# rather than the length, and a pin's stack of cuts (about 60 ohm) is small
# against a driver's output resistance.
with open(arguments.out, "w") as out:
    out.write(f"# Generated by flow/fit_wire_rc.py from the sign-off extraction of {arguments.odb.split('/')[-1]}\n")
    out.write(f"# ({len(rows_signal)} signal and {len(rows_clock)} clock nets of 5 um and more).\n")
    out.write("proc set_fitted_wire_rc {corner} {\n")
    for corner, factor in corner_scales.items():
        out.write(f"    if {{$corner eq \"{corner}\"}} {{\n")
        for index, layer in enumerate(ROUTING):
            if signal[3][index] < 1e-4:
                continue
            out.write(f"        set_layer_rc -corner $corner -layer {layer} -resistance {signal[1][index] / 1000:.4e}"
                      f" -capacitance {signal[0][index] / scale * factor:.4e}\n")
        for index, cut in enumerate(CUTS):
            out.write(f"        set_layer_rc -corner $corner -via {cut} -resistance {signal[2][index] / 1000:.4e}\n")
        out.write(f"        set_wire_rc -corner $corner -signal -resistance {signal[5] / 1000:.4e}"
                  f" -capacitance {signal[4] / scale * factor:.4e}\n")
        if clock is not None:
            out.write(f"        set_wire_rc -corner $corner -clock -resistance {clock[5] / 1000:.4e}"
                      f" -capacitance {clock[4] / scale * factor:.4e}\n")
        out.write("    }\n")
    out.write("}\n")

print("layer      share   C pF/um    R ohm/um")
for index, layer in enumerate(ROUTING):
    print(f"{layer:10s} {100 * signal[3][index]:5.1f}%  {signal[0][index]:.3e}  {signal[1][index]:.3f}")
print("cuts ohm:", " ".join(f"{cut}={value:.2f}" for cut, value in zip(CUTS, signal[2])))
print(f"signal average: C {signal[4]:.3e} pF/um, R {signal[5]:.3f} ohm/um")
relative = numpy.abs(signal[6]) / numpy.maximum(signal[7], 1e-6)
print(f"signal C residual: median {100 * numpy.median(relative):.1f}%, 90th {100 * numpy.percentile(relative, 90):.1f}%")
if clock is not None:
    print(f"clock average: C {clock[4]:.3e} pF/um, R {clock[5]:.3f} ohm/um over {len(rows_clock)} nets; layer share "
          + " ".join(f"{layer}={100 * share:.0f}%" for layer, share in zip(ROUTING, clock[3]) if share > 0.005))
