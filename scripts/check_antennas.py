#!/usr/bin/env python3
"""Antenna ratios of a GDS under the kit's antenna deck, made strict at run time.

The kit's deck credits a diode or driver to every layer of a net once any diffusion is joined to
it. The strict copy counts diffusion on a layer only when the metal up to that layer joins it, and
never applies the larger ratio allowed with a diode, so metal that reaches a gate before its
driver or diode does is charged to the gate. The copy is written into the output folder, never
into the checkout.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_EDIT = "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/"

# A cumulative metal ratio (Ant.b) up to 220 under this copy, against the kit's 200, may stand
# ('signoff help closing', ihp-sg13g2). Such a gate is listed and does not fail.
STANDING_RULE = "Ant.b"
STANDING_RATIO = 220.0

# cumulative ratio that each rule of the deck judges
RULE_VALUES = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def write_deck(deck_dir, output):
    source = os.path.join(deck_dir, "antenna.drc")
    edits = ["-e", DECK_EDIT, "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|"]
    with open(output, "w") as handle:
        subprocess.run(["sed", *edits, source], stdout=handle, check=True)
    with open(source) as handle:
        original = handle.read()
    with open(output) as handle:
        strict = handle.read()
    # each edit must have matched, or the copy is the kit's deck under another name
    for pattern in ["\"d\" => diode, var =>", "area(d) > 0.16 ? 0 : area(", "put('has_diode', 0)",
                    f"script_dir = '{deck_dir}'"]:
        if pattern not in strict or pattern in original:
            sys.exit(f"FAIL the strict deck was not made: '{pattern}' is missing from {output}")


def read_items(report):
    tree = ElementTree.parse(report)
    items = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((value for value in values if value.startswith("polygon:")), "")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        items.append((category, cell, polygon, ratios))
    return items


def centre(polygon):
    points = [tuple(float(x) for x in point.split(",")) for point in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    # klayout takes a relative report path from the layout's folder
    out = os.path.abspath(args.out)
    gds = os.path.abspath(args.gds)
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "strict.drc")
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "klayout.log")
    if not os.path.isfile(gds):
        sys.exit(f"FAIL no layout at {gds}")
    write_deck(deck_dir, deck)
    if os.path.exists(report):
        os.remove(report)

    with open(log, "w") as handle:
        result = subprocess.run([args.klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
                                 "-rd", f"report={report}", "-rd", f"threads={args.threads}"],
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "Executing rule Ant.i" not in text or "ERROR" in text or not os.path.isfile(report):
        print(text[-2000:])
        sys.exit(f"FAIL the antenna deck did not finish (exit {result.returncode}, log {log})")

    items = read_items(report)
    gates = {}
    for category, cell, polygon, ratios in items:
        rule, _, layer = category.partition("_")
        value = ratios.get(RULE_VALUES.get(layer, ""))
        if layer and value is None:
            sys.exit(f"FAIL no ratio for {category} in {report}")
        key = (cell, polygon)
        gates.setdefault(key, []).append((rule, layer, value))

    failed = 0
    standing = 0
    for (cell, polygon), rules in sorted(gates.items(), key=lambda entry: -max(r[2] or 0 for r in entry[1])):
        point = centre(polygon)
        where = f"({point[0]:.2f}, {point[1]:.2f})" if point else polygon
        first = rules[0]
        worst = max(rules, key=lambda rule: rule[2] or 0)
        judged = ", ".join(f"{rule}{'_' + layer if layer else ''}" + (f" {value:.0f}" if value is not None else "")
                           for rule, layer, value in rules)
        stands = all(rule == STANDING_RULE and value is not None and value <= STANDING_RATIO for rule, _, value in rules)
        verdict = f"NOTE stands at most {STANDING_RATIO:.0f}:" if stands else "FAIL"
        print(f"{verdict} {cell} gate at {where}: ratio {worst[2] or 0:.1f} on {worst[1] or worst[0]}, from {first[1] or first[0]} ({judged})")
        if stands:
            standing += 1
        else:
            failed += 1

    verdict = "PASS" if not failed else "FAIL"
    print(f"check_antennas {args.top}: {len(items)} rule results on {len(gates)} gates over the deck's limits, "
          f"{standing} of them at most {STANDING_RATIO:.0f}, {failed} failed: {verdict}")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
