#!/usr/bin/env python3
"""Reads the strict antenna deck's report: one FAIL line for each gate that breaks a rule.

A gate appears once in every rule it breaks, and once for each of its polygons. Its line gives
the cell that holds it (a partition's gates stand once in the partition's cell, for all of its
instances), the gate's corner in that cell, the first rule it breaks and its largest ratio.
"""
import re
import sys
import xml.etree.ElementTree as tree
from pathlib import Path

report, top = Path(sys.argv[1]), sys.argv[2]
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    print(f"FAIL {report} unreadable: {error}")
    print(f"check_antenna_strict {top}: 1 failed")
    sys.exit(1)

categories = [node.findtext("name") for node in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print(f"FAIL {report} names no Ant.b rule, so the deck did not run its checks")
    print(f"check_antenna_strict {top}: 1 failed")
    sys.exit(1)

gates = {}
unparsed = 0
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    cell = item.findtext("cell") or "?"
    values = [node.text or "" for node in item.iter("value")]
    corner = next((re.match(r"polygon: \(([-\d.]+),([-\d.]+)", text) for text in values
                   if text.startswith("polygon:")), None)
    if corner is None:
        unparsed += 1
        continue
    ratios = {}
    for text in values:
        found = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            ratios[found.group(1)] = float(found.group(2))
    key = (cell, float(corner.group(1)), float(corner.group(2)))
    gate = gates.setdefault(key, {"rules": [], "ratio": 0.0})
    gate["rules"].append(category)
    gate["ratio"] = max([gate["ratio"]] + list(ratios.values()))

# a gate's polygons are reported apart: join those of one cell that lie within a micron
merged = []
for (cell, x, y), gate in sorted(gates.items()):
    for other in merged:
        if other["cell"] == cell and abs(other["x"] - x) < 1.0 and abs(other["y"] - y) < 3.0:
            other["ratio"] = max(other["ratio"], gate["ratio"])
            other["rules"] = sorted(set(other["rules"]) | set(gate["rules"]))
            break
    else:
        merged.append({"cell": cell, "x": x, "y": y, "ratio": gate["ratio"], "rules": sorted(set(gate["rules"]))})

for gate in sorted(merged, key=lambda g: -g["ratio"]):
    print(f"FAIL {gate['cell']} gate at ({gate['x']:.2f}, {gate['y']:.2f}) um: largest ratio "
          f"{gate['ratio']:.1f}, rules {', '.join(gate['rules'])}")
if unparsed:
    print(f"FAIL {unparsed} report items without a polygon")
failed = len(merged) + (1 if unparsed else 0)
if failed:
    print(f"check_antenna_strict {top}: {failed} failed")
    sys.exit(1)
print(f"PASS no gate over the deck's limits")
print(f"check_antenna_strict {top}: all passed")
