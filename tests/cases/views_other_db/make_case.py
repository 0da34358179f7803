import argparse
import json
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("model", help="a slow timing model written by flow/views_corner.tcl, with its port table beside it")
parser.add_argument("signoff", help="the sign-off command's output folder for a later database")
parser.add_argument("--table", help="the port table to excerpt; by default the one beside the model")
parser.add_argument("--out", help="the case folder; by default this one")
parser.add_argument("--corner", default="slow_1p08V_125C")
parser.add_argument("--ports", nargs="+", default=[
    "adc_data[0]", "adc_data[102]", "evt_start", "scan_in[0]", "s_axil_awaddr[14]",
    "m_axis_wave_tdata[36]", "scan_out[0]", "s_axil_awready", "s_axil_rdata[8]", "s_axil_araddr[5]",
    "scan_in[1]", "scan_in[3]", "scan_in[6]", "s_axil_rdata[9]", "s_axil_rdata[16]", "scan_out[5]"])
arguments = parser.parse_args()

here = arguments.out or os.path.dirname(os.path.abspath(__file__))
os.makedirs(here, exist_ok=True)
ports = set(arguments.ports)
note = "excerpt made by tests/cases/views_other_db/make_case.py"

# MODEL EXCERPT
with open(arguments.model) as handle:
    text = handle.read()
header = text[:text.index("  type (")]
pins = re.findall(r'^(    pin\("([^"]+)"\)\s*\{.*?^    \})', text, re.S | re.M)
kept = [block for block, name in pins if name in ports or name in ("clk", "aclk")]
with open(os.path.join(here, "wfc_slow.lib"), "w") as handle:
    handle.write(f"/* {note} */\n" + header + '  cell ("wfc") {\n' + "\n".join(kept) + "\n  }\n}\n")

# PORT TABLE EXCERPT
with open(arguments.table or arguments.model.replace(".lib", "_ports.tsv")) as handle:
    rows = [line for line in handle
            if line.startswith("#") or line.split("\t")[0] in ports or line.split("\t")[1] == "driver"]
with open(os.path.join(here, "wfc_slow_ports.tsv"), "w") as handle:
    handle.write(f"# {note}\n")
    handle.writelines(rows)

# SIGN-OFF EXCERPT
with open(os.path.join(arguments.signoff, "report.json")) as handle:
    inputs = json.load(handle)["inputs"]
report = {"excerpt": note, "inputs": {name: digest for name, digest in inputs.items() if name.endswith(".odb")}}
folder = os.path.join(here, "signoff", "timing", "func", arguments.corner)
os.makedirs(folder, exist_ok=True)
with open(os.path.join(here, "signoff", "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
    handle.write("\n")

rows = []
registers = set()
with open(os.path.join(arguments.signoff, "timing", "func", arguments.corner, "sta.tsv")) as handle:
    lines = [line.rstrip("\n").split("\t") for line in handle]
for fields in lines:
    kind = fields[0]
    if kind == "slack" and (fields[5] in ports or fields[6] in ports):
        rows.append(fields)
        registers.update(pin.rsplit("/", 1)[0] for pin in fields[5:7] if "/" in pin)
    elif kind in ("clock", "reference"):
        rows.append(fields)
    elif kind == "sdc" and fields[1] in ("set_clock_uncertainty", "set_timing_derate"):
        rows.append(fields)
    elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay", "set_load"):
        if fields[-1].split(":", 1)[1] in ports:
            rows.append(fields)
rows += [fields for fields in lines if fields[0] == "sink" and fields[2].rsplit("/", 1)[0] in registers]
with open(os.path.join(folder, "sta.tsv"), "w") as handle:
    handle.write(f"# {note}\n")
    handle.writelines("\t".join(fields) + "\n" for fields in rows)
