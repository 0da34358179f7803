import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True)
parser.add_argument("databases", nargs="+")
arguments = parser.parse_args()

# CLASSES
# Masters are tested first, then the names that the flow's own scripts and the
# resizer give to the cells they add. A cell that none of them names counts as
# synthesized logic when the first database holds it.
CLASSES = [
    ("logic", "synthesized logic"),
    ("tie", "tie cells"),
    ("port", "port buffers"),
    ("clock_buffer", "clock tree buffers"),
    ("clock_pad", "clock balance pads"),
    ("clock_gate", "clock gates"),
    ("electrical", "slew, cap and fanout repair"),
    ("placement", "timing-driven placement buffers"),
    ("setup", "setup repair buffers"),
    ("sram_out", "SRAM pin buffers"),
    ("hold", "hold buffers"),
    ("antenna", "antenna diodes"),
    ("resized", "resizing (area change)"),
    ("other", "other"),
]
APART = [("fill", "fill cells"), ("tap", "tap and endcap cells"), ("macro", "SRAM macros")]
NAME_RULES = [
    ("clock_pad", re.compile(r"clock_pad_\d+")),
    ("clock_buffer", re.compile(r"clock_tree_\d+|\w+_trunk_\d+")),
    ("port", re.compile(r"(input|output)\d+")),
    ("sram_out", re.compile(r"sram_(out|in)_[\d_]+")),
    ("placement", re.compile(r"place\d+")),
    ("hold", re.compile(r"hold\d+")),
    ("setup", re.compile(r"(rebuffer|split|clone)\d+")),
    ("electrical", re.compile(r"(fanout|wire|load_slew|max_cap|max_length)\d+")),
    ("antenna", re.compile(r"ANTENNA_\d+")),
]


def master_class(master):
    kind = master.getType()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if kind == "CORE_SPACER" or re.search(r"_(fill|decap)", name):
        return "fill"
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP") or "tap" in name:
        return "tap"
    if kind == "CORE_ANTENNACELL":
        return "antenna"
    if re.search(r"_tie(hi|lo)", name):
        return "tie"
    if re.search(r"_s?lgcp_", name):
        return "clock_gate"
    return None


def name_class(name):
    leaf = name.split("/")[-1]
    for kind, pattern in NAME_RULES:
        if pattern.fullmatch(leaf):
            return kind
    return None


# DATABASES
# Every database is read alone and dropped, so that only the name, master and
# area of each instance are kept. The first database is the baseline, and an
# instance keeps the class and area that it had when it first appeared; later
# changes of master go to the resizing row.
first_seen = {}
stages = []
for path in arguments.databases:
    if not os.path.isfile(path):
        sys.exit(f"area_report: {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    stage = os.path.splitext(os.path.basename(path))[0]
    baseline = not stages
    if baseline:
        synth_area = odb.dbDoubleProperty.find(block, "synth_cell_area_um2")
        synth_count = odb.dbIntProperty.find(block, "synth_cell_count")
        synthesized = None
        if synth_area is not None and synth_count is not None:
            synthesized = (synth_count.getValue(), synth_area.getValue())
    area = {kind: 0.0 for kind, _ in CLASSES + APART}
    count = {kind: 0 for kind, _ in CLASSES + APART}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        kind = master_class(master) or name_class(name)
        if kind is None:
            kind = "logic" if baseline else "other"
        if kind in ("fill", "tap", "macro"):
            area[kind] += size
            count[kind] += 1
            continue
        if name not in first_seen:
            first_seen[name] = (kind, master.getName(), size)
        origin, origin_master, origin_size = first_seen[name]
        area[origin] += origin_size
        count[origin] += 1
        if master.getName() != origin_master:
            area["resized"] += size - origin_size
            count["resized"] += 1
    stages.append((stage, area, count))
    odb.dbDatabase.destroy(database)

# TABLES
lines = []
lines.append("Standard-cell area by stage and class")
lines.append("")
lines.append("databases:")
for path in arguments.databases:
    lines.append(f"  {os.path.abspath(path)}")
if synthesized is not None:
    lines.append(f"synthesized, before scan replacement: {synthesized[0]} cells,"
                 f" {synthesized[1] / 1e6:.4f} mm2 (stored by flow/floorplan.tcl)")
lines.append("A cell counts in the class and at the area that it had in the first database holding it.")
lines.append("The resizing row is the area change of cells whose master changed since then.")
lines.append("")

width = max(12, max(len(stage) for stage, _, _ in stages) + 2)
label_width = max(len(label) for _, label in CLASSES + APART) + 2


def table(title, cell):
    lines.append(title)
    lines.append("".ljust(label_width) + "".join(stage.rjust(width) for stage, _, _ in stages))
    for kind, label in CLASSES:
        lines.append(label.ljust(label_width) + "".join(cell(index, kind).rjust(width) for index in range(len(stages))))
    lines.append("total".ljust(label_width) + "".join(cell(index, None).rjust(width) for index in range(len(stages))))
    for kind, label in APART:
        lines.append(label.ljust(label_width) + "".join(cell(index, kind).rjust(width) for index in range(len(stages))))
    lines.append("")


def area_cell(index, kind):
    values = stages[index][1]
    value = sum(values[name] for name, _ in CLASSES) if kind is None else values[kind]
    return f"{value / 1e6:.4f}"


def count_cell(index, kind):
    values = stages[index][2]
    value = sum(values[name] for name, _ in CLASSES if name != "resized") if kind is None else values[kind]
    return str(value)


def change_cell(index, kind):
    if index == 0:
        return "-"
    now = stages[index][1]
    before = stages[index - 1][1]
    if kind is None:
        value = sum(now[name] - before[name] for name, _ in CLASSES)
    else:
        value = now[kind] - before[kind]
    return f"{round(value / 1e6, 4) + 0.0:+.4f}"


table("Area (mm2)", area_cell)
table("Cells (the resizing row counts cells whose master changed)", count_cell)
table("Change from the previous database (mm2)", change_cell)

text = "\n".join(lines)
print(text)
with open(arguments.output, "w") as channel:
    channel.write(text + "\n")
