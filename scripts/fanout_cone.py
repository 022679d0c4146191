#!/usr/bin/env python3
"""Counts the register and clock-gate pins that one input port of a flat netlist reaches.

Usage: scripts/fanout_cone.py --port NAME --lib LIB [--lib LIB ...] [--list FILE] NETLIST

The cone is followed through every combinational cell of the Liberty files and stops at
flip-flops, clock gates, memories, blocks and output ports. The script also counts the
input pins that the port's own buffer tree drives, that is the first pins behind it that
are not a buffer or an inverter.
"""
import argparse
import collections
import gzip
import re

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(.*?);", re.M)


def read_liberty(paths):
    """Output pins of each combinational cell, and the names of all other cells."""
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(", chunk) or "clock_gating" in chunk:
                sequential.add(name)
                continue
            pins = re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", chunk, re.S)
            outputs[name] = set(pins)
    return outputs, sequential


def nets_of(expression):
    return [re.sub(r"\s+", "", net) for net in NET.findall(expression)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--port", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--list")
    arguments = parser.parse_args()

    outputs, _ = read_liberty(arguments.lib)
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # loads of every net, and the nets that each combinational instance drives
    loads = collections.defaultdict(list)
    drives = {}
    cells = {}
    for cell, name, connections in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = cell
        driven = []
        for pin, expression in PIN.findall(connections):
            for net in nets_of(expression):
                if cell in outputs and pin in outputs[cell]:
                    driven.append(net)
                else:
                    loads[net].append((name, pin))
        if cell in outputs:
            drives[name] = driven
    output_ports = {net for line in OUTPUT.findall(text) for net in line.replace(" ", "").split(",")}

    # breadth-first through the combinational cells
    seen_nets = {arguments.port}
    seen_cells = set()
    queue = collections.deque([arguments.port])
    endpoints = []
    while queue:
        net = queue.popleft()
        if net.split("[")[0] in output_ports:
            endpoints.append(("output port", net))
        for name, pin in loads.get(net, []):
            if name in drives:
                if name not in seen_cells:
                    seen_cells.add(name)
                    for out in drives[name]:
                        if out not in seen_nets:
                            seen_nets.add(out)
                            queue.append(out)
            else:
                cell = cells[name]
                if cell.startswith("ICG"):
                    kind = f"clock gate {pin}"
                elif cell.startswith(("DFF", "SDF")):
                    kind = f"flip-flop {pin}"
                else:
                    kind = f"{cell} {pin}"
                endpoints.append((kind, f"{name}/{pin}"))

    # pins behind the buffers and inverters of the port
    tree = {arguments.port}
    queue = collections.deque([arguments.port])
    buffers = 0
    leaves = 0
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            if name in drives and cells[name].startswith(("BUF", "INV", "HB")):
                buffers += 1
                for out in drives[name]:
                    if out not in tree:
                        tree.add(out)
                        queue.append(out)
            else:
                leaves += 1

    print(f"{arguments.netlist}: {arguments.port} reaches {len(seen_cells)} cells of logic and")
    for kind, count in sorted(collections.Counter(kind for kind, _ in endpoints).items()):
        print(f"  {count:6d} {kind}")
    print(f"  its tree of {buffers} buffers and inverters drives {leaves} pins")
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, name in sorted(endpoints):
                listing.write(f"{kind}\t{name}\n")


if __name__ == "__main__":
    main()
