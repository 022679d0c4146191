#!/usr/bin/env python3
"""Supply feed points of the top's bump model, as the [power] sources of its sign-off file."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pitch-x", type=float, default=37.8)
parser.add_argument("--rows", type=float, nargs="+", default=[22.5, 67.5, 112.5, 157.5])
parser.add_argument("--pad", type=float, default=16.0)
args = parser.parse_args()

# M9 straps of each supply net, from the special wiring of the DEF
straps = {"VDD": [], "VSS": []}
width = 0.0
net = None
units = 1000.0
with open(args.def_file) as text:
    special = False
    for line in text:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        if line.startswith("SPECIALNETS"):
            special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not special:
            continue
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
        for found in re.finditer(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line):
            if net in straps and found.group(2) == found.group(3):
                straps[net].append(int(found.group(2)) / units)
                width = max(width, int(found.group(1)) / units)
for name, xs in straps.items():
    if not xs:
        raise SystemExit(f"bumps: no M9 straps of {name} in {args.def_file}")
    xs.sort()
right = max(max(xs) for xs in straps.values()) + width

# Columns of bumps alternate between the rails. A bump is a square pad centered
# between two straps of its rail, over a strap of the other, and it feeds the
# straps of its rail below it at its middle and a third of the pad above and below.
# The pitch is an odd number of half strap periods, so that the next column lands
# between two straps of the other rail.
first = straps["VSS"][1]
points = {"VDD": [], "VSS": []}
column = 0
x = first
while x < right:
    name = "VDD" if column % 2 == 0 else "VSS"
    for y in args.rows:
        for strap in straps[name]:
            if abs(strap - x) <= args.pad / 2:
                for dy in (-args.pad / 3, 0.0, args.pad / 3):
                    points[name].append((strap, y + dy))
    column += 1
    x += args.pitch_x

print(f"# written by flow/tva_top/bumps.py from {args.def_file}")
for name in ("VDD", "VSS"):
    items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[name])
    print(f"sources.{name} = [{items}]")
