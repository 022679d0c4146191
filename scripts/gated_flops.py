#!/usr/bin/env python3
"""Counts the flip-flops of a flat synthesized netlist and those clocked by a clock gate.

Usage: scripts/gated_flops.py NETLIST [NETLIST ...]

Only netlists before the clock tree are counted right, because a flop behind a clock
buffer is not traced back to its gate.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    gated_nets = set()
    flops = []
    for cell, _name, pins in INSTANCE.findall(text):
        connections = dict(PIN.findall(pins))
        if cell.startswith("ICG"):
            gated_nets.add(connections["GCLK"])
        elif cell.startswith(("DFF", "SDF")):
            flops.append(connections["CLK"])
    if not flops:
        sys.exit(f"{path}: no flip-flops found")
    gated = sum(1 for clock in flops if clock in gated_nets)
    return len(flops), gated, len(gated_nets)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        total, gated, gates = count(path)
        print(f"{path}: {gated} of {total} flops gated ({100.0 * gated / total:.1f}%) by {gates} clock gates")


if __name__ == "__main__":
    main()
