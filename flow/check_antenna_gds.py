import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"] + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
         + [f"Ant.{r}_{v}" for v in VIAS for r in "df"] + ["Ant.g", "Ant.h", "Ant.i"])
LIMIT = 200.0

# STRICT DECK
# The kit's deck counts a diode or driver that only a higher metal joins as
# protecting the lower metals too. In the copy no net has a diode, so every
# gate meets the ratios without one, and a layer's ratio counts as 0 where a
# diffusion over 0.16 um2 joins the gate through that layer or the ones below.
# Each edit is (pattern, replacement, lines it must change); the last one
# points the copy at the kit's rule files.
def edits(deck_dir):
    return [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
        (r"\{ var =>", '{ "d" => diode, var =>', 1),
        (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
        (r"^ *script_dir = .*", f"script_dir = '{deck_dir}'", 1),
    ]


def fail(message):
    print(f"check_antenna_gds: FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck, out_path):
    deck_dir = os.path.dirname(kit_deck)
    lines = open(kit_deck).read().split("\n")
    for pattern, replacement, expected in edits(deck_dir):
        changed = 0
        for number, line in enumerate(lines):
            new = re.sub(pattern, replacement, line, count=1)
            if new != line:
                lines[number] = new
                changed += 1
        if changed != expected:
            fail(f"the kit's deck {kit_deck} has {changed} lines for the edit '{pattern}', not {expected}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


def parse_report(path):
    root = ET.parse(path).getroot()
    names = set()
    stack = list(root.findall("categories/category"))
    while stack:
        category = stack.pop()
        names.add(category.findtext("name"))
        stack.extend(category.findall("categories/category"))
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        fail(f"the report lacks the rules {', '.join(missing)}")
    items = []
    for item in root.findall("items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        shape = ""
        values = {}
        for value in item.findall("values/value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                shape = text
            else:
                fail(f"unread value '{text}' in an item of {category}")
        if category not in RULES or not shape:
            fail(f"unread item of '{category}' in cell {cell}")
        items.append((category, cell, shape, values))
    return items


def centre(shape):
    points = [tuple(float(v) for v in p.split(",")) for p in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow", type=float, default=220.0)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    # klayout takes a relative report path from elsewhere than the working
    # folder, so every path it gets is absolute.
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    strict_deck(kit_deck, deck)

    command = [os.environ.get("KLAYOUT", "klayout"), "-b", "-r", deck, "-rd", f"input={args.gds}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"threads={args.threads}",
               "-rd", f"log={log}"]
    print("check_antenna_gds: " + " ".join(command), flush=True)
    with open(os.path.join(args.out, "klayout.out"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout ended with status {status} (see {args.out}/klayout.out)")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report at {report}")
    if "Executing rule Ant.i" not in open(log).read():
        fail(f"the klayout log {log} does not reach the last rule")

    # VERDICTS
    # One entry per gate, with the rules it breaks and, for Ant.b, the highest
    # cumulative ratio and the lowest metal that breaks it. Only a metal ratio
    # up to --allow may stand.
    gates = {}
    for category, cell, shape, values in parse_report(report):
        entry = gates.setdefault((cell, shape), {"rules": set(), "ratio": 0.0, "metal": ""})
        rule, _, layer = category.partition("_")
        entry["rules"].add(rule)
        if rule == "Ant.b":
            name = CUMULATIVE[layer]
            if name not in values:
                fail(f"an item of {category} in cell {cell} lacks {name}")
            if values[name] > entry["ratio"]:
                entry["ratio"] = values[name]
            if not entry["metal"] or METALS.index(layer) < METALS.index(entry["metal"]):
                entry["metal"] = layer

    failed = 0
    standing = 0
    for (cell, shape), entry in sorted(gates.items(), key=lambda kv: -kv[1]["ratio"]):
        x, y = centre(shape)
        rules = ", ".join(sorted(entry["rules"]))
        stands = entry["rules"] == {"Ant.b"} and entry["ratio"] <= args.allow
        verdict = "STANDS" if stands else "FAIL"
        ratio = f" ratio {entry['ratio']:.1f} from {entry['metal']}" if entry["metal"] else ""
        print(f"{verdict} {cell} gate at ({x:.3f}, {y:.3f}): {rules}{ratio}")
        if stands:
            standing += 1
        else:
            failed += 1
    summary = (f"{len(gates)} gates reported, {failed} failing, {standing} above {LIMIT:.0f} and at most "
               f"{args.allow:.0f} standing")
    if failed:
        fail(summary)
    print(f"check_antenna_gds: PASS {summary}")


if __name__ == "__main__":
    main()
