#!/usr/bin/env python3
"""Fits each routing layer's wire capacitance per micron to a routed layout's extraction.

Each signal net of the DEF gives its routed length on every layer, and the SPEF its extracted
wire capacitance. A weighted least-squares fit over the nets longer than --min-length gives one
figure per layer and one per net (pin access). The Tcl file that it writes raises a layer's
capacitance to the fit only where the fit is heavier than the platform's own figure, so that an
estimate never reads lighter than before.
"""
import argparse
import collections
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("def_file", type=Path)
parser.add_argument("spef", type=Path, help="extraction at the nominal corner")
parser.add_argument("platform_rc", type=Path, help="the platform's setRC.tcl")
parser.add_argument("--min-length", type=float, default=100.0, help="um")
parser.add_argument("--min-layer", type=float, default=10.0, help="mm of routing a layer needs to be set")
parser.add_argument("--run", required=True, help="the run that made the DEF and SPEF, for the header")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()


def routed_lengths(path):
    """Signal nets' routed length per layer in um; clock and supply nets are left out."""
    lengths = {}
    unit = None
    in_nets = False
    statement = ""
    with path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            name = re.match(r"\s*-\s+(\S+)", text)
            if not name or re.search(r"\+ USE (POWER|GROUND|CLOCK)", text):
                continue
            per_layer = collections.Counter()
            for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                words = segment.split()
                if not words:
                    continue
                # a RECT patch's corners are relative to its point, not a wire
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.split("RECT")[0])
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None:
                        per_layer[words[0]] += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
            lengths[name.group(1).replace("\\", "")] = {k: v / unit for k, v in per_layer.items()}
    if unit is None or not in_nets:
        sys.exit(f"fit_layer_caps: no UNITS or NETS section in {path}")
    return lengths


def extracted_caps(path):
    """Each net's total wire capacitance in pF, from the SPEF's D_NET lines."""
    names = {}
    caps = {}
    in_map = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                sys.exit(f"fit_layer_caps: {path} is not in pF: {line.strip()}")
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.startswith("*D_NET"):
                in_map = False
                _, key, cap = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(cap)
    if not caps:
        sys.exit(f"fit_layer_caps: no D_NET in {path}")
    return caps


def platform_rc(path):
    """Each layer's resistance and capacitance per um from the platform's set_layer_rc lines."""
    rc = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            rc[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if not rc:
        sys.exit(f"fit_layer_caps: no set_layer_rc -layer line in {path}")
    return rc


lengths = routed_lengths(args.def_file)
caps = extracted_caps(args.spef)
platform = platform_rc(args.platform_rc)
rows, targets = [], []
for name, per_layer in lengths.items():
    if name in caps and sum(per_layer.values()) >= args.min_length:
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS] + [1.0])
        targets.append(caps[name])
if len(rows) < 100:
    sys.exit(f"fit_layer_caps: only {len(rows)} nets of at least {args.min_length} um")
matrix = np.array(rows)
target = np.array(targets)
weight = 1.0 / np.sqrt(target)
fit, *_ = np.linalg.lstsq(matrix * weight[:, None], target * weight, rcond=None)
error = np.median(np.abs(matrix @ fit - target) / target)

lines = [
    f"# Generated by scripts/fit_layer_caps.py from {args.run}:",
    f"# {args.def_file.name} and {args.spef.name}, {len(rows)} signal nets of at least",
    f"# {args.min_length:.0f} um, median error {100 * error:.1f}%.",
    "# layer: routed mm, fitted fF/um, platform fF/um. A layer is set where the fit reads heavier",
    f"# than the platform over at least {args.min_layer:.0f} mm; its resistance stays the platform's.",
]
commands = []
for index, layer in enumerate(LAYERS):
    fitted = fit[index]
    routed = matrix[:, index].sum() / 1000
    if layer not in platform:
        lines.append(f"#   {layer}: {routed:.1f} mm, {1e3 * fitted:.4f}, none (not set)")
        continue
    resistance, capacitance = platform[layer]
    lines.append(f"#   {layer}: {routed:.1f} mm, {1e3 * fitted:.4f}, {1e3 * capacitance:.4f}")
    if fitted > capacitance and routed >= args.min_layer:
        commands.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {fitted:.5E}")
lines.append(f"# per net (pin access): {1e3 * fit[-1]:.2f} fF, not applied")
args.out.write_text("\n".join(lines + commands) + "\n")
print("\n".join(lines + commands))
