#!/usr/bin/env python3
# Antenna check of the final GDS with the metal and gates inside the SRAMs
#
# check_antennas in the flow and sign-off's antenna check judge the routed
# database, whose SRAM views hold an ANTENNAGATEAREA for each input but not
# the macro's own gates and wire. The kit's KLayout deck (antenna.drc)
# measures the GDS with them, but it marks a net as protected on every
# layer once any metal joins a diode or driver to it. This check runs a copy
# of the kit's deck, written at run time in the output folder, in which a
# diode or driver (diffusion of more than 0.16 um2) counts on a layer only
# where the metal up to that layer joins it: a layer's ratio is zero on such
# a net, and every net is held to the rule without a diode (Ant.b, 200, and
# Ant.d, 20). Every marker is a miss; no ratio is let stand.
#
#   check_antenna.py GDS --top ats_chip --out DIR [--def DEF --lef LEF ...]
#
# With the DEF and LEFs the check names the instance in which each marked
# gate lies. It fails on any marker, on a deck that cannot be copied as
# written, on a run that fails or times out, and on a report without every
# rule's category.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

# The edits of the kit's deck, each of which must apply exactly once
EDITS = [
    ("the diode flag of each net", re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    ("the diode beside each layer's metal", re.escape("{ var =>"), '{ "d" => diode, var =>'),
    ("each layer's ratio", re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def log(message):
    print(f"antenna: {message}", flush=True)


def strict_deck(kit_deck, out_deck):
    with open(kit_deck) as source:
        text = source.read()
    for what, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise SystemExit(f"antenna: FAIL, {what} matched {count} times in {kit_deck}, not once")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^ *script_dir = .*$", lambda match: f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"antenna: FAIL, the rule file's folder matched {count} times in {kit_deck}, not once")
    with open(out_deck, "w") as deck:
        deck.write(text)


def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_instances(def_file, sizes):
    instances = []
    units = None
    in_components = False
    pending = ""
    with open(def_file) as source:
        for line in source:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
            pending = ""
            if not match or match.group(2) not in sizes:
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = int(x) / units
            y0 = int(y) / units
            instances.append((name, master, x0, y0, x0 + width, y0 + height))
    if units is None:
        raise SystemExit(f"antenna: FAIL, no units in {def_file}")
    return instances


def polygon_centre(text):
    points = [tuple(float(value) for value in point.split(",")) for point in text.split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(report):
    root = ElementTree.parse(report).getroot()
    names = set()

    def walk(categories, prefix=""):
        for category in categories.findall("category"):
            name = prefix + category.find("name").text
            names.add(name)
            below = category.find("categories")
            if below is not None:
                walk(below, name + ".")

    walk(root.find("categories"))
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        raise SystemExit(f"antenna: FAIL, the report has no category for {', '.join(missing)}")
    markers = []
    for item in root.find("items").findall("item"):
        category = item.find("category").text.strip("'")
        values = {}
        centre = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            if text.startswith("polygon: ("):
                centre = polygon_centre(text[len("polygon: ("):-1])
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if centre is None:
            raise SystemExit(f"antenna: FAIL, a marker of {category} has no polygon")
        markers.append((category, centre, values))
    return markers


def cumulative_ratio(category, values):
    match = re.match(r"Ant\.[be]_(\w+)$", category)
    if match and match.group(1) in METALS:
        ratios = METAL_RATIOS[:METALS.index(match.group(1)) + 1]
        return sum(values.get(ratio, 0.0) for ratio in ratios), "+".join(ratios)
    match = re.match(r"Ant\.[df]_(\w+)$", category)
    if match and match.group(1) in VIAS:
        ratios = VIA_RATIOS[:VIAS.index(match.group(1)) + 1]
        return sum(values.get(ratio, 0.0) for ratio in ratios), "+".join(ratios)
    return None, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800, help="seconds")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(args.gds):
        raise SystemExit(f"antenna: FAIL, {args.gds} does not exist")
    os.makedirs(args.out, exist_ok=True)
    # KLayout takes a relative report path from the input's folder
    out = os.path.abspath(args.out)
    deck = os.path.join(out, "strict_antenna.drc")
    report = os.path.join(out, "antenna.lyrdb")
    run_log = os.path.join(out, "antenna_deck.log")
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    log(f"{deck} (the kit's antenna deck with a diode or driver counted from the metal that joins it) on {args.gds}")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(run_log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"antenna: FAIL, the deck did not end within {args.timeout} s (see {run_log})")
    if status != 0:
        raise SystemExit(f"antenna: FAIL, the deck ended with status {status} (see {run_log})")
    if not os.path.isfile(report):
        raise SystemExit(f"antenna: FAIL, the deck wrote no report (see {run_log})")
    markers = read_report(report)

    instances = []
    if args.def_file:
        instances = def_instances(args.def_file, lef_sizes(args.lef))
        log(f"{len(instances)} instances read from {args.def_file} to name the marked gates")

    def owner(x, y):
        inside = [entry for entry in instances if entry[2] <= x <= entry[4] and entry[3] <= y <= entry[5]]
        if not inside:
            return "no instance"
        name, master, *_ = min(inside, key=lambda entry: (entry[4] - entry[2]) * (entry[5] - entry[3]))
        return f"{name} ({master})"

    for category, (x, y), values in sorted(markers):
        ratio, terms = cumulative_ratio(category, values)
        figure = f"ratio {ratio:.1f} ({terms})" if ratio is not None else "no ratio"
        where = owner(x, y) if instances else "not named"
        log(f"MISS {category} gate at ({x:.3f}, {y:.3f}) in {where}: {figure}")
    log(f"{len(CATEGORIES)} rules read, {len(markers)} markers")
    if markers:
        log("FAIL")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
