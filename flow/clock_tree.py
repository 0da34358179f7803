import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site_width = 480
row_height = 3780
max_fanout = int(os.environ.get("CLOCK_MAX_FANOUT", "8"))
leaf_master = database.findMaster(os.environ.get("CLOCK_LEAF_CELL", "sg13g2_buf_8"))
branch_master = database.findMaster(os.environ.get("CLOCK_BRANCH_CELL", "sg13g2_buf_16"))
root_master = database.findMaster(os.environ.get("CLOCK_ROOT_CELL", "sg13g2_buf_16"))
trunk_step = int(float(os.environ.get("CLOCK_TRUNK_STEP", "400")) * dbu)
leaf_span = int(float(os.environ.get("CLOCK_LEAF_SPAN", "100")) * dbu)
created = {"buffers": 0}
gate_master = "sg13g2_slgcp_1"
direct_count = int(os.environ["CLOCK_DIRECT_GATES"])


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_point(iterm):
    # An SRAM clock pin sits on the macro's edge, far from its centre.
    if iterm.getInst().getMaster().isBlock():
        found, x, y = iterm.getAvgXY()
        if found:
            return x, y
    return centre(iterm.getInst())


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def move_to(inst, x, y):
    master = inst.getMaster()
    x = min(max(x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
    x = core.xMin() + round((x - core.xMin()) / site_width) * site_width
    y = core.yMin() + round((y - core.yMin()) / row_height) * row_height
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def new_buffer(master, driver_net, x, y):
    index = created["buffers"]
    created["buffers"] += 1
    inst = odb.dbInst_create(block, master, f"clock_tree_{index}")
    net = odb.dbNet_create(block, f"clock_tree_{index}_net")
    net.setSigType("CLOCK")
    if driver_net is not None:
        inst.findITerm("A").connect(driver_net)
    inst.findITerm("X").connect(net)
    move_to(inst, x, y)
    return inst, net


def attach(driver_net, origin, iterm, x, y):
    # A long branch gets repeaters every trunk step, so no wire is left to
    # carry more than one step of the clock's distance.
    distance = abs(x - origin[0]) + abs(y - origin[1])
    hops = int(distance // trunk_step)
    for hop in range(1, hops + 1):
        fraction = hop * trunk_step / distance
        _, driver_net = new_buffer(branch_master, driver_net, int(origin[0] + (x - origin[0]) * fraction),
                                   int(origin[1] + (y - origin[1]) * fraction))
    iterm.disconnect()
    iterm.connect(driver_net)
    return hops


def split(nodes, span):
    # Balanced bisection along the longer side, until a group fits one driver
    # and lies within the span of its level.
    xs = [node[1] for node in nodes]
    ys = [node[2] for node in nodes]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(nodes) <= max_fanout and max(width, height) <= span:
        return [nodes]
    axis = 1 if width >= height else 2
    ordered = sorted(nodes, key=lambda node: node[axis])
    half = len(ordered) // 2
    return split(ordered[:half], span) + split(ordered[half:], span)


def grow(nodes, limit):
    # Bottom-up clusters of at most max_fanout loads, each driven from its centroid.
    # The span allowed to a cluster triples at each level, and a load left alone
    # in its cluster rises to the next level without a buffer.
    level = 0
    span = leaf_span
    while len(nodes) > limit:
        parents = []
        for group in split(nodes, span):
            if len(group) == 1:
                parents.append(group[0])
                continue
            master = leaf_master if level == 0 else branch_master
            x = sum(node[1] for node in group) // len(group)
            y = sum(node[2] for node in group) // len(group)
            inst, net = new_buffer(master, None, x, y)
            for iterm, child_x, child_y in group:
                attach(net, (x, y), iterm, child_x, child_y)
            parents.append((inst.findITerm("A"), x, y))
        nodes = parents
        level += 1
        span *= 3
    return nodes, level


def build(driver_net, origin, sinks, direct=(), others_net=None):
    # Gates lose the most time below them, so their clock pins take the short
    # way: their own clusters hang from the driver, and every other load goes
    # one level lower under a buffer at the driver, or on others_net. Gates
    # named in direct hang from the driver itself.
    nodes = [(iterm, *pin_point(iterm)) for iterm in sinks]
    if origin is None:
        origin = (sum(node[1] for node in nodes) // len(nodes), sum(node[2] for node in nodes) // len(nodes))
    direct_nodes = [node for node in nodes if node[0].getInst().getName() in direct]
    gate_nodes = [node for node in nodes if node[0].getInst().getMaster().getName() == gate_master
                  and node not in direct_nodes]
    other_nodes = [node for node in nodes if node[0].getInst().getMaster().getName() != gate_master]
    if gate_nodes and len(nodes) > max_fanout:
        slots = max_fanout - len(direct_nodes) - (1 if other_nodes and others_net is None else 0)
        tops, depth = grow(gate_nodes, slots)
        tops += direct_nodes
        if other_nodes:
            inst, net = new_buffer(branch_master, None, *origin)
            other_tops, _ = grow(other_nodes, max_fanout)
            for iterm, x, y in other_tops:
                attach(net, origin, iterm, x, y)
            if others_net is None:
                tops.append((inst.findITerm("A"), *origin))
            else:
                inst.findITerm("A").connect(others_net)
    else:
        tops, depth = grow(nodes, max_fanout)
    for iterm, x, y in tops:
        attach(driver_net, origin, iterm, x, y)
    return origin, depth


# CLOCK ENTRY
# Both clocks enter at their ports in the pin channel between T0 and T1 and run
# down the channel to its mouth, which every path to a sink passes.
macro_bottom = min(inst.getBBox().yMin() for inst in block.getInsts()
                   if inst.getMaster().isBlock() and inst.getBBox().yMax() >= core.yMax() - row_height)
ports = {}
for port in ("clk", "aclk"):
    pin_box = block.findBTerm(port).getBBox()
    x = (pin_box.xMin() + pin_box.xMax()) // 2
    ports[port] = ((x, core.yMax() - 2 * row_height), (x, macro_bottom - int(20 * dbu)))


def clamp(point, box):
    return min(max(point[0], box[0]), box[2]), min(max(point[1], box[1]), box[3])


def box_of(points):
    return (min(point[0] for point in points), min(point[1] for point in points),
            max(point[0] for point in points), max(point[1] for point in points))


# CLOCK GATES
# The placer sees a gate only through its enable, so it can sit far from the
# registers it clocks. A gate goes to the point of its registers' bounding box
# nearest to its own clock source, so that no path to a register turns back.
# First-level gates are placed from the channel mouth, then second-level gates
# from their first-level gate.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == gate_master]
gate_by_output = {inst.findITerm("GCLK").getNet().getName(): inst for inst in gates}
second = [inst for inst in gates if inst.findITerm("CLK").getNet().getName() in gate_by_output]
first = [inst for inst in gates if inst not in second]


def register_points(inst):
    points = []
    for iterm in loads(inst.findITerm("GCLK").getNet()):
        if iterm.getInst().getMaster().getName() == gate_master:
            points += register_points(iterm.getInst())
        else:
            points.append(pin_point(iterm))
    return points


for inst in first:
    clock = "aclk" if inst.findITerm("CLK").getNet().getName() == "aclk" else "clk"
    move_to(inst, *clamp(ports[clock][1], box_of(register_points(inst))))
for inst in second:
    parent = gate_by_output[inst.findITerm("CLK").getNet().getName()]
    move_to(inst, *clamp(centre(parent), box_of(register_points(inst))))

# GATED TREES
# The kit's clock gate has a single drive strength, so a buffer abuts each gate
# and drives its tree. Second-level trees are built first, which fixes the
# places of their buffers before the first-level trees collect the gates.
depths = {}
for inst in second + first:
    output = inst.findITerm("GCLK").getNet()
    sinks = loads(output)
    x, y = centre(inst)
    drive, drive_net = new_buffer(branch_master if len(sinks) > max_fanout else leaf_master, None,
                                  x + inst.getMaster().getWidth(), y)
    drive.findITerm("A").connect(output)
    for iterm in sinks:
        iterm.disconnect()
        iterm.connect(drive_net)
    origin, depth = build(drive_net, (x, y), sinks)
    depths[inst.getName()] = depth
print(f"clock gates: {len(first)} first level, {len(second)} second level, tree depth"
      f" {min(depths.values())} to {max(depths.values())} buffers below the drive buffer")


def stages_below(net):
    stages = 0
    for iterm in loads(net):
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if name == gate_master:
            stages = max(stages, 1 + stages_below(inst.findITerm("GCLK").getNet()))
        elif name.startswith("sg13g2_buf_"):
            stages = max(stages, 1 + stages_below(inst.findITerm("X").getNet()))
    return stages


# The first-level gates with the most stages below them set the latest
# register. They hang from the mouth itself, one level above the other gates,
# and the free-running registers take their tree from the first trunk buffer
# to leave the mouth's slots to the gates.
stages = {inst.getName(): 1 + stages_below(inst.findITerm("GCLK").getNet()) for inst in first}
direct = sorted(stages, key=lambda name: (-stages[name], name))[:direct_count]
print("first-level gates on the mouth: " + ", ".join(f"{name} ({stages[name]} stages below)" for name in direct))

# ROOT TREES AND TRUNKS
# A root buffer under each port and repeaters down the channel carry the clock
# to the mouth, where its tree starts.
for port, (entry, mouth) in ports.items():
    net = block.findBTerm(port).getNet()
    sinks = loads(net)
    points = [entry]
    while points[-1][1] - trunk_step > mouth[1]:
        points.append((entry[0], points[-1][1] - trunk_step))
    points.append(mouth)
    driver_net = net
    trunk_nets = []
    for index, (x, y) in enumerate(points):
        buffer = odb.dbInst_create(block, root_master, f"{port}_trunk_{index}")
        buffer.findITerm("A").connect(driver_net)
        driver_net = odb.dbNet_create(block, f"{port}_trunk_{index}_net")
        driver_net.setSigType("CLOCK")
        buffer.findITerm("X").connect(driver_net)
        trunk_nets.append(driver_net)
        move_to(buffer, x, y)
    for iterm in sinks:
        iterm.disconnect()
        iterm.connect(driver_net)
    origin, depth = build(driver_net, mouth, sinks, direct, trunk_nets[0] if len(trunk_nets) > 1 else None)
    print(f"{port}: {len(points)} trunk buffers from ({entry[0] / dbu:.0f}, {entry[1] / dbu:.0f})"
          f" to ({mouth[0] / dbu:.0f}, {mouth[1] / dbu:.0f}), {len(sinks)} loads, {depth} levels")

print(f"clock tree: {created['buffers']} buffers")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
design.writeDb(target)
