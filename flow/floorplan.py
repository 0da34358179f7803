import math
import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
reports = os.environ["REPORTS"]
core_width = float(os.environ["CORE_WIDTH"])
core_height = float(os.environ["CORE_HEIGHT"])
margin = float(os.environ["CORE_MARGIN"])
halo = float(os.environ["MACRO_HALO"])
pin_channel = float(os.environ["PIN_CHANNEL"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_netlist.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site_width = 0.48
row_height = 3.78


def snap(value, grid, mode=round):
    return mode(value / grid) * grid


def to_dbu(value):
    return int(round(value * dbu))


# MACROS BY QUERY
# Each role is found by its kit cell and by a pattern on the instance path, so
# that a renamed wrapper fails here instead of landing in the wrong place.
wide = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
narrow = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
roles = {
    "T0": (wide, r"(^|[^a-z0-9])t(able)?[_\[]?0([^0-9]|$)"),
    "T1": (wide, r"(^|[^a-z0-9])t(able)?[_\[]?1([^0-9]|$)"),
    "T2": (wide, r"(^|[^a-z0-9])t(able)?[_\[]?2([^0-9]|$)"),
    "T3": (wide, r"(^|[^a-z0-9])t(able)?[_\[]?3([^0-9]|$)"),
    "E0": (wide, r"(^|[^a-z0-9])e(vent_buffer)?[_\[]?0([^0-9]|$)"),
    "E1": (wide, r"(^|[^a-z0-9])e(vent_buffer)?[_\[]?1([^0-9]|$)"),
    "W": (narrow, r"w_table|width|(^|[^a-z0-9])w([^a-z0-9]|$)"),
}
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
found = {}
for role, (master, pattern) in roles.items():
    matches = [inst for inst in macros
               if inst.getMaster().getName() == master and re.search(pattern, inst.getName().lower())]
    if len(matches) != 1:
        names = ", ".join(inst.getName() for inst in matches) or "none"
        sys.exit(f"floorplan: macro {role} ({master}) must match exactly once, found {names}")
    found[role] = matches[0]
if len(set(found.values())) != len(found) or len(macros) != len(found):
    sys.exit(f"floorplan: {len(macros)} macros in the netlist, {len(set(found.values()))} placed by role")

# OUTLINE
# The core is release 1.1's, fixed by number, so that the pins, the macro
# places and the abstract stay those of 1.1 whatever the netlist's area.
cell_area = odb.dbDoubleProperty.find(block, "synth_cell_area_um2").getValue()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
if abs(snap(core_height, row_height) - core_height) > 1e-6 or abs(snap(core_width, site_width) - core_width) > 1e-6:
    sys.exit(f"floorplan: core {core_width} x {core_height} um is off the row and site grid")
core_x0 = snap(margin, site_width, math.ceil)
core_y0 = snap(margin, row_height, math.ceil)
core_x1 = core_x0 + core_width
core_y1 = core_y0 + core_height
die_width = core_x1 + core_x0
die_height = core_y1 + core_y0

derivation = [
    f"synthesized standard-cell area  {cell_area:12.1f} um2",
    f"macro area ({len(macros)} SRAMs)          {macro_area:12.1f} um2",
    f"core (fixed)                    {core_width:.2f} x {core_height:.2f} um ({core_height / row_height:.0f} rows)",
    f"starting utilization            {(cell_area + macro_area) / (core_width * core_height):12.4f}",
    f"die                             {die_width:.2f} x {die_height:.2f} um",
]
print("\n".join(derivation))

design.evalTclString(
    f"initialize_floorplan -site CoreSite -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}}}")

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um rows) rather
# than the technology pitches, which miss it and slow the router.
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
design.evalTclString("make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28")
design.evalTclString("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")

# MACRO PLACEMENT
# Table and buffer rows sit flush with the north and south core edges with their
# pins towards the lane field. The channel between T0 and T1 (and T2 and T3)
# carries the north and south pins.
wide_width = found["T0"].getMaster().getWidth() / dbu
macro_height = found["T0"].getMaster().getHeight() / dbu
narrow_width = found["W"].getMaster().getWidth() / dbu
west = core_x0
second = snap(core_x0 + wide_width + pin_channel, site_width, math.ceil)
east = snap(core_x1 - wide_width, site_width, math.floor)
north = core_y1 - macro_height
south = core_y0
if east - (second + wide_width) < 2 * halo:
    sys.exit(f"floorplan: core too narrow, {east - second - wide_width:.1f} um between T1 and E0")
band = (north - halo) - (south + macro_height + halo)
if band < 10 * row_height:
    sys.exit(f"floorplan: core too short, middle band {band:.1f} um")
lane_field_centre = (west + east) / 2
width_x = snap(lane_field_centre - narrow_width / 2, site_width)
width_y = core_y0 + snap((core_y1 - core_y0) / 2 - macro_height / 2, row_height)

placements = {
    "T0": (west, north, "R0"),
    "T1": (second, north, "R0"),
    "E0": (east, north, "R0"),
    "T2": (west, south, "MX"),
    "T3": (second, south, "MX"),
    "E1": (east, south, "MX"),
    "W": (width_x, width_y, "R0"),
}
for role, (x, y, orientation) in placements.items():
    inst = found[role]
    inst.setOrient(orientation)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbStringProperty_create(inst, "macro_role", role)
    box = inst.getBBox()
    print(f"{role:3s} {inst.getName():40s} {orientation} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")

# KEEP-OUTS
# Rows are cut under every macro and its halo. The two pin channels also get
# soft blockages, since the placer otherwise packs their mouths with logic.
design.evalTclString(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
for left, right in (("T0", "T1"), ("T2", "T3")):
    x0 = found[left].getBBox().xMax()
    x1 = found[right].getBBox().xMin()
    box = found[left].getBBox()
    blockage = odb.dbBlockage_create(block, x0, box.yMin(), x1, box.yMax())
    blockage.setSoft()

with open(f"{reports}/floorplan.txt", "w") as report:
    report.write("\n".join(derivation) + "\n")
    for role, (x, y, orientation) in placements.items():
        report.write(f"{role:3s} {found[role].getName()} {orientation} ({x:.2f}, {y:.2f})\n")

design.writeDb(f"{build}/2_2_floorplan.odb")
