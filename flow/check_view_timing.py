import argparse
import bisect
import glob
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--design", default="wfc")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--signoff", required=True, help="the sign-off command's output folder for the design")
parser.add_argument("--mode", default="func")
parser.add_argument("--database", default="6_final.odb", help="path or file name of the judged database in report.json")
parser.add_argument("--tolerance", type=float, default=0.05, help="ns")
arguments = parser.parse_args()

design = arguments.design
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


# LIBERTY MODEL
# write_timing_model gives each input scalar setup and hold checks and each
# output one delay table on load, all against the clock ports.
def interpolate(axis, values, load):
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, load)))
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_model(path):
    with open(path) as handle:
        text = handle.read()
    comment = re.search(r'^\s*comment\s*:\s*"([^"]*)"', text, re.M)
    checks = {}
    outputs = {}
    unread = []
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.S | re.M):
        for group in re.findall(r"^\s*timing\(\)\s*\{(.*?)^      \}", body, re.S | re.M):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = kind.group(1) if kind else ""
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if kind in ("setup_rising", "hold_rising") and related:
                values = [float(value) for value in re.findall(r'values\("([-\d.eE+]+)"\)', group)]
                if len(values) != 2:
                    unread.append(f"{name}: {kind} has {len(values)} values")
                    continue
                checks[(name, kind.split("_")[0], related.group(1))] = max(values)
            elif kind == "rising_edge" and related:
                tables = re.findall(r'cell_(rise|fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);',
                                    group)
                if len(tables) != 2:
                    unread.append(f"{name}: rising_edge has {len(tables)} delay tables")
                    continue
                outputs[(name, related.group(1))] = [(numbers(axis), numbers(values)) for _, axis, values in tables]
            else:
                unread.append(f"{name}: timing group {kind or 'without type'} is not read")
    return comment.group(1) if comment else "", checks, outputs, unread


# SIGN-OFF FIGURES
# The facts file of one mode and corner: clocks, the constraints as read, the
# mean arrival at each clock's reference register, each register's latency and
# the worst slack at every endpoint with its startpoint.
def read_signoff(path):
    facts = {"clocks": {}, "reference": {}, "sinks": {}, "delays": {}, "loads": {}, "uncertainty": {},
             "derate": 0.0, "slacks": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                facts["clocks"][fields[1]] = (float(fields[2]), fields[4])
            elif kind == "reference":
                facts["reference"][fields[1]] = float(fields[3])
            elif kind == "sink":
                instance = fields[2].rsplit("/", 1)[0]
                facts["sinks"][instance] = (fields[1], float(fields[3]))
            elif kind == "slack":
                facts["slacks"].append((fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                port = fields[-1].split(":", 1)[1]
                clock = fields[fields.index("-clock") + 1].split(":", 1)[1]
                referenced = "-reference_pin" in fields
                for side in ("min", "max"):
                    if f"-{side}" in fields or ("-min" not in fields and "-max" not in fields):
                        facts["delays"][(port, side)] = (float(fields[2]), clock, referenced)
            elif kind == "sdc" and fields[1] == "set_load":
                facts["loads"][fields[-1].split(":", 1)[1]] = float(fields[-2]) / 1000.0
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty":
                side = "setup" if "-setup" in fields else "hold"
                value = float(fields[fields.index(f"-{side}") + 1])
                if "-rise_from" in fields or "-fall_from" in fields:
                    source = fields[fields.index("-rise_from" if "-rise_from" in fields else "-fall_from") + 1]
                    target = fields[fields.index("-rise_to" if "-rise_to" in fields else "-fall_to") + 1]
                    key = (source.split(":", 1)[1], target.split(":", 1)[1], side)
                    facts["uncertainty"][key] = max(value, facts["uncertainty"].get(key, 0.0))
                else:
                    facts["uncertainty"][(fields[-1], None, side)] = value
            elif kind == "sdc" and fields[1] == "set_timing_derate":
                facts["derate"] = max(facts["derate"], abs(float(fields[3]) - 1.0))
    return facts


# PORT TABLE
# Written by flow/views_corner.tcl in the model's own session: each port's worst
# setup and hold slack, with the ends of that path.
# Clock ports carry the delay of the SDC's driver: sign-off's clock edge comes
# through it, the model's edge is at the port.
def read_ports(path):
    table = {}
    drivers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[1] == "driver":
                drivers[fields[0]] = float(fields[2])
            elif len(fields) == 5 and fields[1] in ("setup", "hold", "output setup", "output hold"):
                table[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
            else:
                raise ValueError(f"{path}:{number}: unparsed line")
    return table, drivers


def uncertainty(facts, launch, capture, side):
    table = facts["uncertainty"]
    if (launch, capture, side) in table:
        return table[(launch, capture, side)]
    return table.get((capture, None, side), 0.0)


# The setup relation between two rising edges at zero: the shortest time from a
# launch edge to the next capture edge.
def relation(facts, launch, capture):
    first, second = facts["clocks"][launch][0], facts["clocks"][capture][0]
    span = first * second / math.gcd(round(first * 1000), round(second * 1000)) * 1000
    gaps = []
    for index in range(round(span / first)):
        edge = index * first
        following = math.floor(edge / second + 1e-6) * second + second
        gaps.append(following - edge)
    return min(gaps)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# PER CORNER
# Figures are taken against the clock edge at the block's clock port, which
# sign-off's clock reaches through the SDC's driver. Each
# port's figure comes from its worst path in the port table, which the session
# timed on the sign-off extraction with the sign-off constraints, and which is
# held to the sign-off report's port paths above. The model has no
# uncertainty, derate or port driver, so the timed figure may be more
# pessimistic by the derate on the clock and data delays of the path, and
# either may differ from the other by the tolerance.
report = os.path.join(arguments.signoff, "report.json")
database = None
try:
    with open(report) as handle:
        inputs = json.load(handle).get("inputs", {})
    # A configuration with a frozen start names two databases of one file name,
    # so the judged one is matched by its path where the report has it.
    matches = [digest for name, digest in inputs.items() if name == arguments.database]
    if not matches:
        matches = [digest for name, digest in inputs.items()
                   if os.path.basename(name) == os.path.basename(arguments.database)]
    database = matches[0] if len(matches) == 1 else None
    problems = [] if database else [f"report.json names {len(matches)} inputs called {arguments.database}"]
except (OSError, ValueError) as error:
    problems = [f"{report}: {error}"]
verdict("signoff report", problems, f"{arguments.database} sha256 {database[:16] if database else 'unknown'}")

for corner in arguments.corners:
    check = f"timing {corner}"
    model_path = os.path.join(arguments.views, f"{design}_{corner}.lib")
    ports_path = os.path.join(arguments.views, f"{design}_{corner}_ports.tsv")
    folders = sorted(glob.glob(os.path.join(arguments.signoff, "timing", arguments.mode, f"{corner}_*")))
    problems = []
    if not os.path.isfile(model_path):
        problems.append(f"{model_path} is missing")
    if not os.path.isfile(ports_path):
        problems.append(f"{ports_path} is missing")
    if len(folders) != 1:
        problems.append(f"the sign-off report has {len(folders)} {arguments.mode} timing folders for {corner}")
    if problems:
        verdict(check, problems, "cannot be judged")
        continue
    facts_path = os.path.join(folders[0], "sta.tsv")
    try:
        comment, model_checks, model_outputs, unread = read_model(model_path)
        facts = read_signoff(facts_path)
        table, drivers = read_ports(ports_path)
    except (OSError, ValueError, IndexError) as error:
        verdict(check, [str(error)], "cannot be judged")
        continue
    problems += unread
    if not facts["slacks"] or not facts["clocks"]:
        problems.append(f"{facts_path} holds no slack or no clock")
    stamp = re.search(r"sha256 ([0-9a-f]{64})", comment)
    if not stamp:
        problems.append("the model names no database")
    elif database and stamp.group(1) != database:
        problems.append(f"the model is of database {stamp.group(1)[:16]}, the sign-off of {database[:16]}")
    port_of = {name: port for name, (period, port) in facts["clocks"].items()}

    # The port table against the sign-off report. The report keeps the worst
    # path into each endpoint, so a port path that it lists is one of the
    # port's paths: none may be worse than the table's worst, and the table's
    # own worst path, where listed, must read the same. Where another path is
    # worse at the table's endpoint, the report's slack there may not exceed
    # the table's.
    endpoint_worst = {}
    for kind, slack, endpoint, startpoint in facts["slacks"]:
        if kind not in endpoint_worst:
            endpoint_worst[kind] = {}
        if endpoint not in endpoint_worst[kind] or slack < endpoint_worst[kind][endpoint][0]:
            endpoint_worst[kind][endpoint] = (slack, startpoint)
    listed = 0
    for kind, slack, endpoint, startpoint in facts["slacks"]:
        if kind in ("setup", "hold") and "/" not in startpoint:
            key = (startpoint, kind)
        elif kind in ("output setup", "output hold"):
            key = (endpoint, kind)
        else:
            continue
        listed += 1
        if key not in table:
            problems.append(f"{key[0]} {kind}: sign-off lists a path, the port table none")
            continue
        worst_slack, table_start, table_end = table[key]
        if slack < worst_slack - arguments.tolerance:
            problems.append(f"{key[0]} {kind}: sign-off lists {slack:.3f} ns to {endpoint}, "
                            f"the port table's worst is {worst_slack:.3f} ns")
        elif (startpoint, endpoint) == (table_start, table_end) and abs(slack - worst_slack) > arguments.tolerance:
            problems.append(f"{key[0]} {kind}: sign-off reads {slack:.3f} ns on the path of the port table's "
                            f"worst, the table {worst_slack:.3f} ns")
    for (port, kind), (worst_slack, table_start, table_end) in sorted(table.items()):
        at = endpoint_worst.get(kind, {}).get(table_end)
        if at and at[0] > worst_slack + arguments.tolerance:
            problems.append(f"{port} {kind}: sign-off reads {at[0]:.3f} ns at {table_end}, "
                            f"the port table {worst_slack:.3f} ns on a path into it")
    if listed == 0:
        problems.append("the sign-off report lists no port path")

    # Worst slack by port, from the port table: inputs as startpoints, outputs
    # as endpoints.
    worst = {}
    for (port, kind), (slack, startpoint, endpoint) in table.items():
        worst[(port, kind)] = (slack, instance(startpoint if kind.startswith("output") else endpoint))

    compared = 0
    largest = (0.0, "")
    skipped = []
    for (port, kind), (slack, register) in sorted(worst.items()):
        side = "max" if kind in ("setup", "output setup") else "min"
        if (port, side) not in facts["delays"]:
            skipped.append(port)
            continue
        delay, budget_clock, referenced = facts["delays"][(port, side)]
        if not referenced:
            skipped.append(port)
            continue
        mean = facts["reference"][budget_clock]
        register_clock, latency = facts["sinks"].get(register, (budget_clock, mean))
        edge_pin = port_of[register_clock]
        if edge_pin not in drivers:
            problems.append(f"{port}: the port table gives no driver delay at clock port {edge_pin}")
            continue
        driver = drivers[edge_pin]
        if kind in ("setup", "hold"):
            figure = "setup" if kind == "setup" else "hold"
            if (port, figure, edge_pin) not in model_checks:
                problems.append(f"{port}: sign-off times {figure} against {register_clock}, the model has no such check")
                continue
            model = model_checks[(port, figure, edge_pin)] + uncertainty(facts, budget_clock, register_clock, figure)
            if kind == "setup":
                signoff = relation(facts, budget_clock, register_clock) - mean - delay - slack + driver
                data = max(0.0, model + latency)
            else:
                signoff = mean + delay - slack - driver
                data = max(0.0, latency - model)
            pessimism = signoff - model
            path = mean + latency + data
        else:
            if (port, edge_pin) not in model_outputs:
                problems.append(f"{port}: sign-off times its output against {register_clock}, the model has no delay")
                continue
            load = facts["loads"].get(port, 0.0)
            delays = [interpolate(axis, values, load) for axis, values in model_outputs[(port, edge_pin)]]
            if kind == "output setup":
                model = max(delays)
                signoff = (relation(facts, register_clock, budget_clock) + mean - delay - slack
                           - uncertainty(facts, register_clock, budget_clock, "setup") - driver)
                pessimism = signoff - model
            else:
                model = min(delays)
                signoff = slack + mean + delay + uncertainty(facts, register_clock, budget_clock, "hold") - driver
                pessimism = model - signoff
            path = mean + model
        compared += 1
        allowance = facts["derate"] * path
        if pessimism < -arguments.tolerance or pessimism > allowance + arguments.tolerance:
            problems.append(f"{port} {kind}: model {model:.3f} ns, sign-off {signoff:.3f} ns "
                            f"(allowed {-arguments.tolerance:.3f} to {allowance + arguments.tolerance:.3f})")
        excess = max(-pessimism - arguments.tolerance, pessimism - allowance - arguments.tolerance)
        if excess > largest[0] or not largest[1]:
            largest = (excess, f"{port} {kind}")
    if compared == 0:
        problems.append("no port figure could be compared")
    verdict(check, problems, f"{compared} port figures from {os.path.relpath(ports_path)}, "
            f"{listed} port paths of {os.path.relpath(facts_path)} against them, "
            f"worst {largest[1]} at {largest[0]:+.3f} ns against its limit, "
            f"{len(set(skipped))} ports without a budget against the mean arrival")

if failures:
    print(f"check_view_timing: {len(failures)} of the checks failed: {', '.join(failures)}")
    sys.exit(1)
print("check_view_timing: every timing model agrees with the sign-off at its ports")
