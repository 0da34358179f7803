import argparse
import os
import re
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--design", default="wfc")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--pin-layers", nargs="+", default=["Metal2", "Metal3"])
parser.add_argument("--blocked-layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
parser.add_argument("--chip-layers", nargs="+", default=["TopVia2", "TopMetal2"])
arguments = parser.parse_args()

design = arguments.design
sta = os.environ.get("STA", "sta")
failures = []


def view(name):
    return os.path.join(arguments.views, name)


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


def bits(names, width):
    if width is None:
        return names
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f"{name}[{index}]" for name in names for index in range(lsb, msb + step, step)]


# A session that stops early never prints the marker on its last line, and
# counts as unfinished whatever its exit status.
def run_sta(script):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script + "\nputs VIEWS_DONE\n")
        path = handle.name
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", path], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return False, str(error)
    finally:
        os.unlink(path)
    finished = result.returncode == 0 and "VIEWS_DONE" in result.stdout
    return finished, result.stdout


def tcl_list(paths):
    return " ".join("{" + path + "}" for path in paths)


# NETLIST PORTS
ports = {}
try:
    with open(view(f"{design}.v")) as handle:
        netlist = handle.read()
    header = re.search(rf"^module\s+{design}\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                              header.group(2) if header else "", re.M)
    for direction, msb, lsb, names in declarations:
        width = (int(msb), int(lsb)) if msb else None
        for name in bits([name.strip() for name in names.split(",")], width):
            ports[name] = direction
    problems = [] if ports else [f"no ports of module {design} found"]
except OSError as error:
    problems = [str(error)]
verdict("netlist", problems, f"{len(ports)} ports in {design}.v")

# LEF PINS
signal_pins = {}
supply_pins = {}
obstructions = []
body = ""
try:
    with open(view(f"{design}.lef")) as handle:
        lef = handle.read()
    macro = re.search(rf"^MACRO\s+{design}\s*$(.*?)^END\s+{design}\s*$", lef, re.S | re.M)
    body = macro.group(1) if macro else ""
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        layers = set(re.findall(r"LAYER\s+(\S+)", pin))
        entry = ((direction.group(1) if direction else "").lower(), layers)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply_pins[name] = (use.group(1), layers)
        else:
            signal_pins[name] = entry
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructions = re.findall(r"LAYER\s+(\S+)", obstruction.group(1)) if obstruction else []
    problems = [] if macro else [f"no MACRO {design}"]
except OSError as error:
    problems = [str(error)]
for name in sorted(set(ports) - set(signal_pins)):
    problems.append(f"port {name} has no LEF pin")
for name in sorted(set(signal_pins) - set(ports)):
    problems.append(f"LEF pin {name} is no port of the netlist")
for name in sorted(set(ports) & set(signal_pins)):
    if signal_pins[name][0] != ports[name]:
        problems.append(f"{name} is {signal_pins[name][0]} in the LEF and {ports[name]} in the netlist")
verdict("lef pins", problems, f"{len(signal_pins)} signal pins against {len(ports)} ports")

# LEF PIN LAYERS
problems = [f"{name} is on {', '.join(sorted(layers)) or 'no layer'}"
            for name, (direction, layers) in sorted(signal_pins.items())
            if not layers or not layers <= set(arguments.pin_layers)]
verdict("lef pin layers", problems, f"signal pins on {', '.join(arguments.pin_layers)}")

# LEF SUPPLIES
problems = []
for use in ("POWER", "GROUND"):
    if not any(kind == use for kind, layers in supply_pins.values()):
        problems.append(f"no {use.lower()} pin")
for name, (use, layers) in sorted(supply_pins.items()):
    if layers != {arguments.supply_layer}:
        problems.append(f"{name} is on {', '.join(sorted(layers)) or 'no layer'}, not {arguments.supply_layer} alone")
verdict("lef supplies", problems, f"supply pins {', '.join(sorted(supply_pins)) or 'none'}")

# LEF OBSTRUCTIONS
# Every layer that the block routes on is blocked, and the chip's own layers
# carry nothing of the block, neither pin nor obstruction.
problems = [f"no obstruction on {layer}" for layer in arguments.blocked_layers if layer not in obstructions]
problems += [f"obstruction on {layer}, which the block does not use" for layer in sorted(set(obstructions))
             if layer not in arguments.blocked_layers]
verdict("lef obstructions", problems, f"obstructions on {', '.join(sorted(set(obstructions))) or 'no layer'}")

problems = [] if body else ["no MACRO to judge"]
for layer in arguments.chip_layers:
    shapes = len(re.findall(rf"LAYER\s+{layer}\s*;", body))
    if shapes:
        problems.append(f"{layer} is named {shapes} times")
verdict("lef top metal", problems, f"nothing on {', '.join(arguments.chip_layers)}")

# LIBERTY
# Every port must be a pin of the timing model, and the only other pins allowed
# are the LEF's supplies.
for corner in arguments.corners:
    check = f"liberty {corner}"
    path = view(f"{design}_{corner}.lib")
    if not os.path.isfile(path):
        verdict(check, [f"{path} is missing"], "cannot be judged")
        continue
    finished, text = run_sta(f"""
read_liberty {{{path}}}
set cell [lindex [get_lib_cells */{design}] 0]
if {{$cell eq ""}} {{ puts "NO_CELL" }} else {{
    foreach pin [get_lib_pins -of_objects $cell] {{
        if {{[$pin is_bus]}} continue
        puts "PIN [get_name $pin] [get_property $pin direction]"
    }}
}}""")
    pins = dict(re.findall(r"^PIN (\S+) (\w+)$", text, re.M))
    with open(path) as handle:
        arcs = len(re.findall(r"^\s*timing\s*\(\s*\)", handle.read(), re.M))
    problems = []
    if not finished:
        problems.append("OpenSTA could not read it: " + " | ".join(text.strip().splitlines()[-3:]))
    elif "NO_CELL" in text:
        problems.append(f"no cell {design}")
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"port {name} has no Liberty pin")
    for name in sorted(set(pins) - set(ports) - set(supply_pins)):
        problems.append(f"Liberty pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(pins)):
        if pins[name] != ports[name]:
            problems.append(f"{name} is {pins[name]} in the Liberty and {ports[name]} in the netlist")
    verdict(check, problems, f"{len(pins)} pins, {arcs} timing groups")

# LIBERTY CORNERS
# Each model is written in a session with its corner alone loaded. A model that
# took another corner's conditions or delays shows here: the nominal conditions
# must be the corner's own, and every clock-to-output delay must shrink from
# slow to typical to fast.
conditions = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
delays = {}
problems = []
for corner in arguments.corners:
    path = view(f"{design}_{corner}.lib")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        problems.append(str(error))
        continue
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    found = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
    if corner in conditions and found != conditions[corner]:
        problems.append(f"{corner} model is at {found[0]} V and {found[1]} C, not {conditions[corner][0]} V "
                        f"and {conditions[corner][1]} C")
    delays[corner] = {}
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)^    \}', text, re.S | re.M):
        if "rising_edge" in body:
            values = re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\("[^"]+"\);\s*values\("([-\d.eE+]+)', body)
            delays[corner][name] = max(float(value) for value in values) if values else None
order = [corner for corner in ("slow", "typ", "fast") if corner in delays]
outputs = sorted(set().union(*[set(table) for table in delays.values()])) if delays else []
for name in outputs:
    chain = [delays[corner].get(name) for corner in order]
    if None in chain or any(earlier <= later for earlier, later in zip(chain, chain[1:])):
        problems.append(f"{name} clock-to-output " + ", ".join(
            f"{corner} {'none' if delay is None else f'{delay:.3f}'}" for corner, delay in zip(order, chain)))
if len(order) < 2:
    problems.append("fewer than two corners to compare")
verdict("liberty corners", problems, f"{len(outputs)} clock-to-output delays over {', '.join(order) or 'no corner'}")

# SDC
# Each mode's SDC must stand alone, with no sourced file and no path of the
# machine that wrote it, read cleanly on the netlist and leave no endpoint
# unconstrained.
corner = arguments.corners[0]
libraries = os.environ.get(f"VIEW_LIBS_{corner}", "").split()
for mode in arguments.modes:
    check = f"sdc {mode}"
    path = view(f"{design}_{mode}.sdc")
    problems = []
    spare_clocks = []
    if not os.path.isfile(path):
        verdict(check, [f"{path} is missing"], "cannot be judged")
        continue
    if not libraries:
        verdict(check, [f"VIEW_LIBS_{corner} names no cell library to link the netlist"], "cannot be judged")
        continue
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            command = line.split("#", 1)[0]
            if re.match(r"\s*source\b", command):
                problems.append(f"line {number} sources a file: {line.strip()}")
            elif re.search(r"(^|[\s{\[\"])(/|~|\.\.?/)[\w.-]|\bbuild/|\$::env|\$env\(|\binfo\s+script\b", command):
                problems.append(f"line {number} names a path of this machine: {line.strip()[:100]}")
    finished, text = run_sta(f"""
foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}
read_verilog {{{view(design + '.v')}}}
link_design {design}
puts SDC_BEGIN
if {{[catch {{source {{{path}}}}} message]}} {{ puts "Error: $message" }}
puts "CLOCKS [llength [all_clocks]]"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks""")
    clocks = re.search(r"^CLOCKS (\d+)$", text, re.M)
    if not finished or "SDC_BEGIN" not in text or not clocks:
        problems.append("OpenSTA did not finish: " + " | ".join(text.strip().splitlines()[-3:]))
    else:
        read = text[text.index("SDC_BEGIN") + len("SDC_BEGIN"):].splitlines()
        lines = [line.strip() for line in read
                 if line.strip() and not re.match(r"(CLOCKS \d+|VIEWS_DONE)$", line.strip())]
        # Spare flops have their clock tied low until a metal-only change uses
        # one; only they may be unclocked.
        spare_clocks = [line for line in lines if re.match(r"spare_\d+_\d+_flop\d+/CLK$", line)]
        lines = [line for line in lines if line not in spare_clocks]
        heading = re.compile(r"Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$")
        lines = [line for line in lines
                 if not (heading.match(line) and int(heading.match(line).group(1)) == len(spare_clocks))]
        problems += lines
        if clocks.group(1) == "0":
            problems.append("no clock is created")
    verdict(check, problems, f"{clocks.group(1) if clocks else 'no'} clocks, {len(problems)} problems,"
            f" {len(spare_clocks)} spare flop clock pins set aside")

# SPEF
# The netlist is linked with the corner's cell libraries, and every driver with a
# load must carry parasitics from the SPEF. Unused inputs have no wire to extract.
for corner in arguments.corners:
    check = f"spef {corner}"
    path = view(f"{design}_{corner}.spef")
    libraries = os.environ.get(f"VIEW_LIBS_{corner}", "").split()
    problems = []
    if not os.path.isfile(path):
        problems.append(f"{path} is missing")
    if not libraries:
        problems.append(f"VIEW_LIBS_{corner} names no cell library to link the netlist")
    if problems:
        verdict(check, problems, "cannot be judged")
        continue
    finished, text = run_sta(f"""
foreach library [list {tcl_list(libraries)}] {{ read_liberty $library }}
read_verilog {{{view(design + '.v')}}}
link_design {design}
puts "NETS [llength [get_nets *]]"
read_spef {{{path}}}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report
foreach line [split $report "\\n"] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found *" $name]}} continue
    set driver [get_pins -quiet $name]
    set nets [expr {{$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}}]
    set nets [lsearch -all -inline -not -exact $nets NULL]
    set loads 0
    foreach net $nets {{
        foreach pin [get_pins -quiet -of_objects $net] {{
            if {{[get_property $pin direction] eq "input"}} {{ incr loads }}
        }}
        foreach port [get_ports -quiet [get_full_name $net]] {{
            if {{[get_property $port direction] eq "output"}} {{ incr loads }}
        }}
    }}
    puts "UNANNOTATED $name $loads"
}}""")
    nets = re.search(r"^NETS (\d+)$", text, re.M)
    unannotated = re.findall(r"^UNANNOTATED (\S+) (\d+)$", text, re.M)
    if not finished or not nets or "unannotated drivers" not in text:
        verdict(check, ["OpenSTA did not finish: " + " | ".join(text.strip().splitlines()[-3:])],
                "cannot be judged")
        continue
    unloaded = [name for name, loads in unannotated if loads == "0"]
    problems = [f"{name} drives {loads} loads without parasitics" for name, loads in unannotated if loads != "0"]
    verdict(check, problems,
            f"{nets.group(1)} nets, {len(problems)} loaded drivers unannotated, {len(unloaded)} drivers without loads")

if failures:
    print(f"check_views: {len(failures)} of the checks failed: {', '.join(failures)}")
    sys.exit(1)
print("check_views: every view agrees with the netlist")
