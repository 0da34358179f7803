import re
import sys
from pathlib import Path

# OpenSTA weighs each when-condition of the SRAM clock pin by the product of its pins'
# duty cycles, which undercounts accesses because A_REN and A_WEN are both gated by
# A_MEN. Reads and writes are counted here instead, as the clock periods for which
# A_REN or A_WEN is high.
saif_file, netlist_file, period_ns, *liberty_files = sys.argv[1:]
period_ps = float(period_ns) * 1000
KIND = {"A_MEN & !A_WEN & A_REN": "read", "A_MEN & A_WEN & !A_REN": "write"}

energy = {}
for liberty in liberty_files:
    text = Path(liberty).read_text()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)", text).group(1)
    clock_pin = text[re.search(r"pin\s*\(\s*A_CLK\s*\)", text).start():]
    for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([\d.]+)\)',
                                  clock_pin):
        kind = KIND.get(" ".join(when.split()))
        if kind:
            energy.setdefault(cell, {})[kind] = float(value) * 1e-12
for cell, kinds in energy.items():
    if set(kinds) != {"read", "write"}:
        sys.exit(f"power_macros: no read and write energy for {cell}")

masters = dict((name, cell) for cell, name in
               re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\\?(\S+)", Path(netlist_file).read_text(), re.M))

duration = None
high = {}
scope = None
for line in open(saif_file):
    if duration is None and "(DURATION" in line:
        duration = int(re.search(r"\d+", line).group(0))
    instance = re.match(r'\s*\(INSTANCE "([^"]+)"', line)
    if instance:
        scope = instance.group(1)
        continue
    net = re.match(r"\s*\((A_REN|A_WEN) \(T0 \d+\) \(T1 (\d+)\)", line)
    if net and scope in masters:
        high[(scope, net.group(1))] = int(net.group(2))

if not masters or duration is None:
    sys.exit("power_macros: no macros or no duration found")
seconds = duration * 1e-12
total = 0.0
lines = []
for name, cell in sorted(masters.items()):
    reads = round(high.get((name, "A_REN"), 0) / period_ps)
    writes = round(high.get((name, "A_WEN"), 0) / period_ps)
    joules = reads * energy[cell]["read"] + writes * energy[cell]["write"]
    total += joules
    lines.append(f"  {name:<44} reads {reads:>6} writes {writes:>6} {joules * 1e9:8.1f} nJ "
                 f"{joules / seconds * 1e3:9.6f} mW")
print("\n".join(lines))
print(f"macro access power {total / seconds * 1e3:.6f} mW")
