import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

from gate_models import ROOT, ToolError, cell_models, run, verilator_build, write_netlist

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--build", default="build/checks/scan")
arguments = parser.parse_args()

build = ROOT / arguments.build
build.mkdir(parents=True, exist_ok=True)
database = Path(arguments.database).resolve()
report = build / "scan_shift.txt"
started = time.time()


def verdict(passed, text):
    line = f"scan_shift: {'PASS' if passed else 'FAIL'} {text}"
    with open(report, "a") as stream:
        stream.write(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


report.write_text(f"database {database}\n")
if not database.exists():
    verdict(False, f"no database at {database}")

# NETLIST AND CHAINS
netlist = build / "wfc.v"
chains_file = build / "chains.json"
try:
    write_netlist(database, netlist, build / "netlist.log")
    run(["openroad", "-exit", "-no_init", "-threads", "4", "-python", ROOT / "signoff" / "scan_chains.py",
         database, chains_file], build / "chains.log")
    traced = json.loads(chains_file.read_text())
    chains = traced["chains"]

    # SIMULATION
    sources = cell_models(build / "models") + [netlist, ROOT / "tests" / "scan" / "scan_shift_tb.sv"]
    binary = verilator_build("scan_shift_tb", sources, build / "obj", build / "build.log")
except ToolError as error:
    verdict(False, str(error))
chained_spares = traced["chained_spares"]
spare_text = f"{len(chained_spares)} in chains ({' '.join(chained_spares)})" if chained_spares else "not in chains"
plusargs = [f"+length{chain['index']}={chain['flops']}" for chain in chains]
plusargs += [f"+invert{chain['index']}={int(chain['inverted'])}" for chain in chains]
log = build / "sim.log"
with open(log, "w") as stream:
    subprocess.run([binary, *plusargs], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
lines = log.read_text().splitlines()

# RESULTS
results = {int(line.split()[1]): line for line in lines if line.startswith("CHAIN ")}
failed = []
with open(report, "a") as stream:
    stream.write(f"{'chain':>5} {'flops':>6} {'delay':>6}  first and last flop\n")
    for chain in chains:
        line = results.get(chain["index"], "")
        fields = line.split()
        delay = fields[5] if len(fields) > 5 else "none"
        ok = line.endswith("PASS") and not chain["problem"]
        if not ok:
            failed.append(chain["index"])
        stream.write(f"{chain['index']:>5} {chain['flops']:>6} {delay:>6}  {chain['first']} .. {chain['last']}"
                     f"{'' if ok else '  FAIL'} {chain['problem']}\n")
    stream.write(f"{sum(chain['flops'] for chain in chains)} of {traced['scan_flops']} scan flops on the chains\n")
    stream.write(f"registers without scan: {len(traced['non_scan'])} {' '.join(traced['non_scan'][:20])}".rstrip() + "\n")
    stream.write(f"spare flops: {traced['spare_flops']}, {spare_text}\n")
    stream.write(f"netlist, build and simulation {time.time() - started:.0f} s\n")
print(report.read_text(), end="")

if len(chains) != 8:
    verdict(False, f"{len(chains)} chains, 8 expected")
if len(results) != len(chains) or not {"SCAN PASS", "SCAN FAIL"} & set(lines):
    verdict(False, f"the simulation ended without a verdict for every chain, see {log}")
lengths = " ".join(str(chain["flops"]) for chain in chains)
if failed or "SCAN PASS" not in lines:
    verdict(False, f"chains {' '.join(map(str, failed))} do not shift; lengths {lengths}")
if chained_spares:
    verdict(False, f"spare flops: {traced['spare_flops']}, {spare_text}; lengths {lengths}")
if traced["non_scan"]:
    verdict(False, f"{len(traced['non_scan'])} registers are not scan flops; lengths {lengths}")
chained = sum(chain["flops"] for chain in chains)
if chained != traced["scan_flops"]:
    verdict(False, f"{traced['scan_flops'] - chained} scan flops are on no chain; lengths {lengths}")
verdict(True, f"8 chains shift, lengths {lengths}, all {chained} scan flops; "
              f"spare flops: {traced['spare_flops']}, {spare_text}")
