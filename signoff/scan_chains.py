import json
import re
import sys

from openroad import Design, Tech

database, chains_out = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Buffers, delay cells and inverters may sit between chain stages after repair.
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\w+")
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop\d+")
REGISTER = re.compile(r"sg13g2_(s?df|dlh|dll)\w+")


# Scan data pins and chain outputs reached from a net, with their polarity
def loads(net, inverted=False, seen=None):
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [("port", bterm.getName(), inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if pin == "SCD":
            found.append(("flop", inst.getName(), inverted))
        elif PASS_CELLS.fullmatch(master):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            found += loads(output.getNet(), inverted ^ master.startswith("sg13g2_inv"), seen)
    return found


chains = []
traced = []
index = 0
while block.findBTerm(f"scan_in[{index}]") is not None:
    head = block.findBTerm(f"scan_in[{index}]")
    tail = f"scan_out[{index}]"
    flops = []
    inverted = False
    problem = ""
    net = head.getNet()
    while True:
        reached = loads(net, inverted)
        stages = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port" and item[1] == tail]
        if len(stages) > 1:
            problem = f"{len(stages)} scan data pins after {len(flops)} flops"
            break
        if stages:
            name = stages[0][1]
            if name in flops:
                problem = f"loop at {name}"
                break
            flops.append(name)
            inverted = stages[0][2]
            net = block.findInst(name).findITerm("Q").getNet()
            continue
        if ports:
            inverted = ports[0][2]
        else:
            problem = f"ends after {len(flops)} flops" + (f" at {flops[-1]}" if flops else "")
        break
    traced.append(flops)
    chains.append({"index": index, "flops": len(flops), "inverted": inverted, "problem": problem,
                   "first": flops[0].replace("\\", "") if flops else "",
                   "last": flops[-1].replace("\\", "") if flops else ""})
    index += 1

# The spare flops stay out of the chains and are counted apart.
scan_flops = [inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None]
spare_flops = {name for name in scan_flops if SPARE_FLOP.fullmatch(name)}
chained_spares = sorted(spare_flops & {name for chain in traced for name in chain})
non_scan = [inst.getName() for inst in block.getInsts()
            if REGISTER.fullmatch(inst.getMaster().getName()) and inst.findITerm("SCD") is None]
with open(chains_out, "w") as stream:
    json.dump({"scan_flops": len(scan_flops) - len(spare_flops), "spare_flops": len(spare_flops),
               "chained_spares": chained_spares, "non_scan": non_scan, "chains": chains}, stream, indent=1)
