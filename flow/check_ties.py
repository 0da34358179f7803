import os
import re
import sys

from openroad import Design, Tech

database = sys.argv[1]
after_placement = "--after-placement" in sys.argv[2:]
settings_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.mk")
settings = dict(re.findall(r"^export (\w+) := (.*)$", open(settings_file).read(), re.M))


def setting(name, default):
    return os.environ.get(name, settings.get(name, default))


fanout_limit = int(setting("TIE_MAX_FANOUT", "8"))
distance_limit = float(setting("TIE_MAX_DISTANCE", "30"))
halo = float(settings["MACRO_HALO"])
# Detailed placement moves a tie to the nearest free site, which in a crowded
# region is a few rows away. A macro pin or a port can lie as far as the halo
# from the nearest row, so its tie gets the halo on top.
allowance = 15.0
tie_masters = {settings[name].split()[0] for name in ("TIE_LO", "TIE_HI")}
pair_distance = 10.0
spare_pattern = re.compile(r"spare_\d+_\d+_[a-z]+\d+")

tech = Tech()
design = Design(tech)
design.readDb(database)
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


# The input stages of a lane sit in the core's generate loop, outside the
# lane's own hierarchy, and still belong to that lane.
def unit(name):
    lane = re.match(r"u_core/g_lane\\?\[(\d+)\\?\]", name)
    if lane:
        return f"lane {lane.group(1)}"
    return name.rsplit("/", 1)[0] if "/" in name else "top"


def repeater(inst):
    master = inst.getMaster()
    if master.isBlock():
        return False
    directions = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
    return sorted(directions) == ["INPUT", "OUTPUT"]


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def spare(iterm):
    return spare_pattern.fullmatch(iterm.getInst().getName()) is not None


def tie_loads(tie):
    output = next(iterm for iterm in tie.getITerms() if iterm.isOutputSignal())
    net = output.getNet()
    loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.getInst().getId() != tie.getId()]
    ports = [] if net is None else list(net.getBTerms())
    return loads, ports


# SPARE CELLS
# A tie that an ECO has taken off its spares keeps its place beside them, so an
# unloaded tie within the sharing reach of a spare cell counts as a spare tie.
reach = (distance_limit + allowance) * dbu
spare_boxes = [inst.getBBox() for inst in block.getInsts() if spare_pattern.fullmatch(inst.getName())]


def beside_spares(tie):
    x, y = centre(tie.getBBox())
    for box in spare_boxes:
        dx = max(box.xMin() - x, 0, x - box.xMax())
        dy = max(box.yMin() - y, 0, y - box.yMax())
        if dx + dy <= reach:
            return True
    return False


# TIE NETS
ties = [inst for inst in block.getInsts() if inst.getMaster().getName() in tie_masters]
revision_ties = [tie for tie in ties if "rev_tie" in tie.getName()]
revision_ids = {tie.getId() for tie in revision_ties}
counts = {name: 0 for name in sorted(tie_masters)}
fanout_problems = []
unloaded_problems = []
distance_problems = []
unit_problems = []
buffer_problems = []
mixed_problems = []
largest_fanout = 0
farthest = {"cell": 0.0, "macro pin": 0.0, "port": 0.0}
loads_total = 0
spare_ties = 0
spare_loads = 0
spare_repeaters = 0
spare_unloaded = 0
for tie in ties:
    counts[tie.getMaster().getName()] += 1
    loads, ports = tie_loads(tie)
    fanout = len(loads) + len(ports)
    loads_total += fanout
    largest_fanout = max(largest_fanout, fanout)
    if fanout > fanout_limit:
        fanout_problems.append(f"{tie.getName()} drives {fanout} loads")

    # The revision pairs stay out of sharing and are judged as pairs below.
    if tie.getId() in revision_ids:
        for iterm in loads:
            if repeater(iterm.getInst()):
                buffer_problems.append(
                    f"{tie.getName()} drives {iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})"
                )
        continue

    spares = [iterm for iterm in loads if spare(iterm)]
    if spares and len(spares) < fanout:
        mixed_problems.append(f"{tie.getName()} drives {len(spares)} spare inputs and {fanout - len(spares)} other loads")
    spare_tie = (fanout > 0 and len(spares) == fanout) or (fanout == 0 and beside_spares(tie))
    if spare_tie:
        spare_ties += 1
        spare_loads += fanout
        spare_repeaters += sum(1 for iterm in loads if repeater(iterm.getInst()))
        spare_unloaded += fanout == 0
    elif fanout == 0:
        unloaded_problems.append(f"{tie.getName()} drives no load")

    if not tie.isPlaced():
        distance_problems.append(f"{tie.getName()} is not placed")
        continue
    tie_x, tie_y = centre(tie.getBBox())
    ends = []
    for iterm in loads:
        _, x, y = iterm.getAvgXY()
        kind = "macro pin" if iterm.getInst().getMaster().isBlock() else "cell"
        ends.append((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", kind, x, y))
    for bterm in ports:
        boxes = [pin.getBBox() for pin in bterm.getBPins()]
        if not boxes:
            distance_problems.append(f"port {bterm.getName()} has no pin")
            continue
        x, y = centre(boxes[0])
        ends.append((bterm.getName(), "port", x, y))
    for name, kind, x, y in ends:
        distance = (abs(x - tie_x) + abs(y - tie_y)) / dbu
        farthest[kind] = max(farthest[kind], distance)
        bound = distance_limit + allowance + (0.0 if kind == "cell" else halo)
        if distance > bound:
            distance_problems.append(f"{tie.getName()} to {name}: {distance:.1f} um, bound {bound:.1f} um")

    units = sorted({unit(iterm.getInst().getName()) for iterm in loads} | ({"top"} if ports else set()))
    if len(units) > 1:
        unit_problems.append(f"{tie.getName()} drives loads in {', '.join(units)}")

    for iterm in loads:
        if repeater(iterm.getInst()) and not spare(iterm):
            buffer_problems.append(
                f"{tie.getName()} drives {iterm.getInst().getName()} ({iterm.getInst().getMaster().getName()})"
            )

# REVISION PAIRS
# One tie of each bit's pair drives the bit and its twin beside it is left
# unloaded, so that a metal-only ECO can swap the two.
pairs = {}
for tie in revision_ties:
    bit = re.sub(r"(?i)(?<![a-z0-9])(hi|lo|high|low)(?![a-z0-9])", "", tie.getName())
    pairs.setdefault(bit, []).append(tie)
revision_problems = []
bad_pairs = set()
for bit, members in sorted(pairs.items()):
    names = " and ".join(sorted(tie.getName() for tie in members))
    problems = []
    masters = sorted(tie.getMaster().getName() for tie in members)
    loaded = [tie for tie in members if sum(map(len, tie_loads(tie))) > 0]
    if len(members) != 2 or masters[0] == masters[1]:
        problems.append("not one tie-high and one tie-low")
    elif len(loaded) != 1:
        problems.append(f"{len(loaded)} loaded ties, exactly one expected")
    if not all(tie.isPlaced() for tie in members):
        problems.append("not placed")
    elif len(members) == 2:
        (x1, y1), (x2, y2) = (centre(tie.getBBox()) for tie in members)
        distance = (abs(x1 - x2) + abs(y1 - y2)) / dbu
        if distance > pair_distance:
            problems.append(f"{distance:.1f} um apart")
    if problems:
        bad_pairs.add(bit)
        revision_problems.append(f"{names}: {', '.join(problems)}")

tally = ", ".join(f"{count} {name}" for name, count in counts.items())
verdict("count", ["no tie cells found"] if not ties else [], f"{len(ties)} tie cells ({tally}) drive {loads_total} loads")
verdict("fanout", fanout_problems, f"largest fanout {largest_fanout}, bound {fanout_limit}")
verdict("unloaded", unloaded_problems, f"{len(unloaded_problems)} ties drive no load outside the spares and revision pairs")
distance_summary = (
    f"farthest load {farthest['cell']:.1f} um on a cell, {farthest['macro pin']:.1f} um on a macro pin, "
    f"{farthest['port']:.1f} um on a port"
)
# The distance bound is the sharing's own rule, judged on the placement that
# applies it. The tree and the hold buffers legalize cells again later, so a
# later database only reports how far the loads have moved.
if after_placement:
    print(f"NOTE distance: not judged after placement; {distance_summary}, {len(distance_problems)} loads "
          f"beyond the placement bound")
else:
    verdict(
        "distance",
        distance_problems,
        f"{distance_summary}, bound {distance_limit:.1f} um plus {allowance:.1f} um "
        f"and the {halo:.1f} um halo for macro pins and ports",
    )
verdict("units", unit_problems, f"{len(unit_problems)} tie nets with loads in more than one unit")
verdict("buffers", buffer_problems, f"{len(buffer_problems)} loads of a tie outside the spares are buffers or inverters")
verdict(
    "spares",
    mixed_problems,
    f"{spare_ties} spare ties drive {spare_loads} spare inputs ({spare_repeaters} on inverters and buffers), "
    f"{spare_unloaded} spare ties unloaded, {len(mixed_problems)} ties mix spare and other loads",
)
verdict(
    "revision",
    revision_problems,
    f"{len(pairs) - len(bad_pairs)} of {len(pairs)} revision pairs "
    f"with one loaded tie and its twin unloaded within {pair_distance:.0f} um",
)

sys.exit(1 if failures else 0)
