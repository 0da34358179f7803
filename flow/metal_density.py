import argparse
import json
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="wfc")
arguments = parser.parse_args()

# KIT RULES
# The kit's density deck merges its technology rules over the default set, so the
# same order is kept here.
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for name in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    path = os.path.join(deck, name)
    if os.path.isfile(path):
        with open(path) as text:
            rules.update(json.load(text)["drc_rules"])
if not rules:
    sys.exit(f"metal_density: no rule file of the kit under {deck}")

window = rules["MFil_h_w"]
step = window / 2

# Global and 800 um window limits as fractions; the kit has no window rule on TopMetal1.
layers = [
    ("Metal1", 8, rules["M1_j"], rules["M1_k"], True),
    ("Metal2", 10, rules["Mn_j"], rules["Mn_k"], True),
    ("Metal3", 30, rules["Mn_j"], rules["Mn_k"], True),
    ("Metal4", 50, rules["Mn_j"], rules["Mn_k"], True),
    ("Metal5", 67, rules["Mn_j"], rules["Mn_k"], True),
    ("TopMetal1", 126, rules["TM1_c"], rules["TM1_d"], False),
]
DRAWING, FILLER, SLIT = 0, 22, 24

# LAYOUT
if not os.path.isfile(arguments.gds):
    sys.exit(f"metal_density: no file {arguments.gds}")
layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"metal_density: no cell {arguments.top} in {arguments.gds}")
die = top.bbox()
if die.empty():
    sys.exit(f"metal_density: cell {arguments.top} is empty")
unit = layout.dbu

# The SRAM arrays repeat one bit cell, so shapes stay in their hierarchy while they
# are merged. A flat merge takes ten times as long.
store = kdb.DeepShapeStore()
store.threads = 2


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index), store)


# WINDOWS
# Windows step by half their size from the lower-left corner, and a last row and
# column end on the top and right edges, as in the kit's density deck.
def starts(low, high):
    size = int(round(window / unit))
    pitch = int(round(step / unit))
    if high - low <= size:
        return [low]
    positions = list(range(low, high - size + 1, pitch))
    if positions[-1] + size < high:
        positions.append(high - size)
    return positions


size = int(round(window / unit))
windows = [kdb.Box(x, y, min(x + size, die.right), min(y + size, die.top))
           for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]

# DENSITY BY LAYER
die_area = die.area() * unit * unit
print(f"metal density of {arguments.top} in {arguments.gds}")
print(f"die {die.width() * unit:.2f} x {die.height() * unit:.2f} um, {die_area / 1e6:.4f} mm2; "
      f"{len(windows)} windows of {window:.0f} x {window:.0f} um at a {step:.0f} um step")
print(f"{'layer':<10} {'mm2':>8} {'global':>7} {'kit':>9} {'min_win':>8} {'max_win':>8} {'kit_win':>9}  worst window (um)")

failures = 0
for name, number, least, most, has_window in layers:
    region = (shapes(number, DRAWING) + shapes(number, FILLER)) - shapes(number, SLIT)
    region.merge()
    if region.is_empty():
        print(f"FAIL {name}: no shape on {number}/{DRAWING}, so the layer map or the stream is wrong")
        failures += 1
        continue
    area = region.area() * unit * unit
    shares = [(region.area(box) / box.area(), box) for box in windows]
    lowest = min(shares, key=lambda share: share[0])
    highest = max(shares, key=lambda share: share[0])
    window_limits = (rules["MFil_h"], rules["MFil_k"]) if has_window else None
    # The window nearer its limit is the one named.
    if window_limits is None or lowest[0] - window_limits[0] <= window_limits[1] - highest[0]:
        worst = lowest[1]
    else:
        worst = highest[1]
    worst_text = (f"({worst.left * unit:.0f}, {worst.bottom * unit:.0f}) to "
                  f"({worst.right * unit:.0f}, {worst.top * unit:.0f})")
    window_text = f"{window_limits[0]:.0%}-{window_limits[1]:.0%}" if window_limits else "none"
    print(f"{name:<10} {area / 1e6:8.4f} {area / die_area:7.1%} {least:.0%}-{most:.0%}"
          f" {lowest[0]:8.1%} {highest[0]:8.1%} {window_text:>9}  {worst_text}")

sys.exit(1 if failures else 0)
