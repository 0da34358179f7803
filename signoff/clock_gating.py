import argparse
import re
from collections import Counter, defaultdict
from pathlib import Path

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--report", default="build/checks/clock_gating.txt")
parser.add_argument("--min-share", type=float, default=90.0)
parser.add_argument("--max-depth", type=int, default=2)
arguments = parser.parse_args()

FLOP = re.compile(r"sg13g2_s?df\w+")
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop\d+")
GATE = re.compile(r"sg13g2_s?lgcp_\d+")
PASS = re.compile(r"sg13g2_(buf|inv)_\d+")
CLOCK_PORTS = {"clk", "aclk"}

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
lines = []


def say(text=""):
    lines.append(text)
    print(text)


def plain(name):
    return name.replace("\\", "")


# Trace each clock net back to its port, counting the gates on the way. A net that
# ends anywhere else (logic, a tie, nothing) is kept with its driver for the report.
traced = {}


def trace(net):
    if net is None:
        return ("unconnected", 0)
    if net.getId() in traced:
        return traced[net.getId()]
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getName() in CLOCK_PORTS]
    result = ("no driver", 0)
    if ports:
        result = (ports[0], 0)
    else:
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is not None:
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if GATE.fullmatch(master):
                root, depth = trace(inst.findITerm("CLK").getNet())
                result = (root, depth + 1)
            elif PASS.fullmatch(master):
                result = trace(inst.findITerm("A").getNet())
            else:
                result = (f"{master} {plain(inst.getName())}", 0)
    traced[net.getId()] = result
    return result


# The spare flops' clocks are tied low, so they are counted apart. A spare
# flop that an ECO has wired to a clock leaf counts with the rest.
flops = []
spares = []
for inst in block.getInsts():
    if not FLOP.fullmatch(inst.getMaster().getName()):
        continue
    if SPARE_FLOP.fullmatch(inst.getName()) and trace(inst.findITerm("CLK").getNet())[0] not in CLOCK_PORTS:
        spares.append(inst)
    else:
        flops.append(inst)
spares_in_use = sum(1 for inst in flops if SPARE_FLOP.fullmatch(inst.getName()))

depths = Counter()
roots = Counter()
ungated = defaultdict(int)
deep = []
for flop in flops:
    root, depth = trace(flop.findITerm("CLK").getNet())
    roots[root] += 1
    depths[depth] += 1
    name = plain(flop.getName())
    unit = name.rsplit("/", 1)[0] if "/" in name else "(top)"
    if depth == 0:
        ungated[unit] += 1
    if depth > arguments.max_depth:
        deep.append(f"{name} behind {depth} gates")

total = len(flops)
gated = total - depths[0]
share = 100.0 * gated / total if total else 0.0
gates = sum(1 for inst in block.getInsts() if GATE.fullmatch(inst.getMaster().getName()))

say(f"database {Path(arguments.database).resolve()}")
say(f"flops {total}, clock gates {gates}")
say(f"spare flops: {len(spares)} without a clock, counted apart; {spares_in_use} in use, counted with the rest")
say(f"behind a clock gate {gated} ({share:.2f}%, at least {arguments.min_share:.0f}% required)")
say("")
say("gates between port and flop")
for depth in sorted(depths):
    say(f"  {depth}  {depths[depth]:>6} flops")
say("")
say("clock sources")
for root, count in roots.most_common():
    say(f"  {root:<40} {count:>6} flops")
say("")
say("ungated flops by unit")
for unit, count in sorted(ungated.items(), key=lambda item: -item[1]):
    say(f"  {unit:<40} {count:>6}")
say("")

failures = []
if total == 0:
    failures.append(("flops", "no flops found"))
if share < arguments.min_share:
    failures.append(("share", f"{share:.2f}% is under {arguments.min_share:.0f}%"))
if deep:
    failures.append(("depth", f"{len(deep)} flops behind more than {arguments.max_depth} gates"))
    for entry in deep[:20]:
        say(f"  {entry}")
strays = {root: count for root, count in roots.items() if root not in CLOCK_PORTS}
if strays:
    failures.append(("source", f"{sum(strays.values())} flops clocked from outside the clock ports"))

for key, text in failures:
    say(f"FAIL {key}: {text}")
verdict = "FAIL" if failures else "PASS"
say(f"clock_gating: {verdict} {share:.2f}% of {total} flops behind clock gates, {depths[0]} ungated, "
    f"{sum(count for depth, count in depths.items() if depth > arguments.max_depth)} behind more than "
    f"{arguments.max_depth} gates; spare flops: {len(spares)}, counted apart")
report = Path(arguments.report)
report.parent.mkdir(parents=True, exist_ok=True)
report.write_text("\n".join(lines) + "\n")
raise SystemExit(1 if failures else 0)
