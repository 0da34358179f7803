import os
import re
import sys

import odb
from openroad import Design, Tech

database = sys.argv[1]
settings_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.mk")
settings = dict(re.findall(r"^export (\w+) := (.*)$", open(settings_file).read(), re.M))
core_size = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
utilization_target = float(settings["CORE_UTILIZATION"])
utilization_tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
halo = float(settings["MACRO_HALO"])
chains_expected = int(settings["SCAN_CHAINS"])
chains_stitched = settings["SCAN_STITCHED"] == "1"

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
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


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# UTILIZATION
prop = odb.dbDoubleProperty.find(block, "synth_cell_area_um2")
core_area = core.dx() * core.dy() / dbu**2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu**2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu**2
if prop is None:
    verdict("utilization", ["the database holds no synthesized cell area"], "cannot be judged")
else:
    starting = (prop.getValue() + macro_area) / core_area
    size = (core.dx() / dbu, core.dy() / dbu)
    problems = []
    if max(abs(size[0] - core_size[0]), abs(size[1] - core_size[1])) > 1e-3:
        problems.append(f"core {size[0]:.2f} x {size[1]:.2f} um is not the fixed {core_size[0]} x {core_size[1]} um")
    if abs(starting - utilization_target) > utilization_tolerance:
        problems.append(f"starting utilization {starting:.4f} is outside {utilization_target} +- {utilization_tolerance}")
    verdict("utilization", problems,
            f"core {size[0]:.2f} x {size[1]:.2f} um, starting {starting:.4f} (target {utilization_target} +- {utilization_tolerance}),"
            f" now {(cell_area + macro_area) / core_area:.4f} with {len(cells)} cells")

# KEEP-OUTS
problems = []
zones = []
for macro in macros:
    box = macro.getBBox()
    margin = int(round(halo * dbu))
    zones.append((macro.getName(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
for inst in cells:
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    for name, x0, y0, x1, y1 in zones:
        if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
            problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies in the halo of {name}")
            break
verdict("keep-outs", problems, f"{halo} um halo around {len(macros)} macros")

# PIN SIDES
die = block.getDieArea()
sides = [
    ("west", r"adc_.*|evt_.*"),
    ("east", r"m_axis_.*"),
    ("north", r"s_axil_.*|clk|rst_n|aclk|aresetn"),
    ("south", r"scan_.*"),
]
problems = []
checked = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    base = re.sub(r"\[\d+\]$", "", name)
    expected = next((side for side, pattern in sides if re.fullmatch(pattern, base)), None)
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    actual = min(distances, key=distances.get)
    checked += 1
    if expected is None:
        problems.append(f"{name} has no side in the plan")
    elif bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is not placed")
    elif actual != expected or distances[actual] != 0:
        problems.append(f"{name} is on the {actual} edge, planned {expected}")
verdict("pin sides", problems, f"{checked} signal pins")

# MACRO ORIENTATION
# A macro in the north or south third of the core must sit flush with that core
# edge and turn its pin edge towards the middle band.
problems = []
third = core.dy() / 3
for macro in macros:
    box = macro.getBBox()
    pins = []
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        pins.append((pin_box.yMin() + pin_box.yMax()) / 2)
    centre = (box.yMin() + box.yMax()) / 2
    facing = "south" if pins and sum(pins) / len(pins) < centre else "north"
    if centre > core.yMax() - third:
        wanted = "south"
        if box.yMax() != core.yMax():
            problems.append(f"{macro.getName()} is in the north row but not flush with the core edge")
    elif centre < core.yMin() + third:
        wanted = "north"
        if box.yMin() != core.yMin():
            problems.append(f"{macro.getName()} is in the south row but not flush with the core edge")
    else:
        wanted = facing
    if facing != wanted:
        problems.append(f"{macro.getName()} ({macro.getOrient()}) faces {facing}, its row wants {wanted}")
    if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
        problems.append(f"{macro.getName()} lies outside the core")
    if box.xMin() % 5 or box.yMin() % 5:
        problems.append(f"{macro.getName()} is off the manufacturing grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            problems.append(f"{first.getName()} overlaps {second.getName()}")
verdict("macro orientation", problems, f"{len(macros)} macros")

# SCAN CHAINS
# A chain is traced from scan_in through each flop's SCD to its Q, across any
# buffers that repair put on the way. Lengths are compared within a clock tree.
# Spare flops stay out of the chains and are counted apart.
spare_flop = re.compile(r"^spare_\d+_\d+_flop\d+$")
scan_cells = [inst for inst in cells if inst.findITerm("SCE") is not None and inst.findITerm("SCD") is not None]
scan_flops = [inst for inst in scan_cells if not spare_flop.match(inst.getName())]
spare_flops = [inst for inst in scan_cells if spare_flop.match(inst.getName())]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        following = source.findITerm("CLK") or source.findITerm("A")
        net = following.getNet() if following else None
    return None


def next_stage(net, index):
    # The next SCD, or scan_out, reached from a net through buffers only.
    pending = [net]
    found = []
    for _ in range(64):
        if not pending:
            break
        current = pending.pop()
        if any(bterm.getName() == f"scan_out[{index}]" for bterm in current.getBTerms()):
            found.append(None)
        for iterm in current.getITerms():
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == "SCD":
                found.append(iterm.getInst())
            elif name == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                output = iterm.getInst().findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return found


chains = []
if chains_stitched:
    problems = []
    for index in range(chains_expected):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        members = []
        while net is not None:
            found = next_stage(net, index)
            flops = [inst for inst in found if inst is not None]
            if None in found and not flops:
                break
            if len(flops) != 1:
                problems.append(f"chain {index} forks or breaks after {len(members)} flops")
                members = []
                break
            members.append(flops[0])
            if spare_flop.match(flops[0].getName()):
                problems.append(f"chain {index} holds the spare flop {flops[0].getName()}")
            if len(members) > len(scan_flops):
                problems.append(f"chain {index} loops")
                break
            output = flops[0].findITerm("Q")
            net = output.getNet() if output else None
        roots = {clock_root(inst) for inst in members}
        if len(roots) > 1:
            problems.append(f"chain {index} mixes clock trees {sorted(map(str, roots))}")
        if members and "sync" in members[-1].getName():
            problems.append(f"chain {index} ends on the synchronizer stage {members[-1].getName()}")
        chains.append((index, next(iter(roots), None), len(members)))
    lengths_by_root = {}
    for index, root, length in chains:
        lengths_by_root.setdefault(root, []).append(length)
        if length == 0:
            problems.append(f"chain {index} is empty or broken")
    for root, lengths in lengths_by_root.items():
        if max(lengths) - min(lengths) > 1:
            problems.append(f"chains on {root} range from {min(lengths)} to {max(lengths)} flops")
    if sum(length for _, _, length in chains) != len(scan_flops):
        problems.append(f"{sum(length for _, _, length in chains)} flops on chains, {len(scan_flops)} scan flops")
    summary = ", ".join(f"{root}: {sorted(lengths)}" for root, lengths in lengths_by_root.items())
    verdict("scan chains", problems, f"{len(chains)} chains ({summary}), {len(spare_flops)} spare flops apart")
else:
    plain = [inst.getName() for inst in cells if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
    problems = [f"{name} is not a scan flop" for name in plain]
    verdict("scan chains", problems,
            f"{len(scan_flops)} scan flops, chains not stitched yet, so their count and balance are unchecked")

# ROUTING LAYERS
# Nothing of the block may reach TopMetal2, and signal wires stop at TopMetal1.
problems = []
top_signal = tech.getDB().getTech().findLayer("TopMetal1").getRoutingLevel()
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None and layer.getName() == "TopMetal2":
                problems.append(f"{net.getName()} has a TopMetal2 shape")
                break
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_signal:
                problems.append(f"{net.getName()} is routed on {layer.getName()}")
                break
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_signal:
                problems.append(f"pin {bterm.getName()} is on {layer.getName()}")
verdict("routing layers", problems, "nothing above TopMetal1")

print(f"floorplan check: {len(failures)} of 6 checks failed" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
