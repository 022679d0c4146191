#!/usr/bin/env python3
"""Placed-design check against the floorplan and scan targets of one level."""

import argparse
import bisect
import glob
import os
import re
import sys
import tomllib

# Floorplan and scan targets from the specification
TARGETS = {
    "tva_tile": {
        "utilization": 0.58,
        "placed_utilization": (0.58, 0.68),
        "pin_edge": "east",
        "pin_layer": "M4",
        "chains": 4,
        "scan_skip": [],
        "macro_orients": {},
        "slvt_share": 0.35,
        "faults": ["pin_side", "chain", "layer"],
    },
    "tva_top": {
        "blocks": ["tva_tile"],
        "aspect": 7,
        "hubs": 4,
        "tile_orients": ("R0", "MY"),
        "memory_orient": "R0",
        "hub_memories": ("u_hub_%d.u_kmem.u_macro", "u_hub_%d.u_vmem.u_macro"),
        "center_memories": ["u_center.u_core.u_store_0.u_macro", "u_center.u_core.u_store_1.u_macro",
                            "u_tree.u_bitmap.u_macro", "u_tree.u_desc.u_macro"],
        "hub_width": 56.0,
        "channel_limit": 10.0,
        "pin_edges": [("ing_", "north"), ("egr_", "north"), ("pfx_", "south"), ("clk_core", "south"),
                      ("rst_core_n", "south"), ("cfg_", "west"), ("smp_", "west"), ("scan_", "west"),
                      ("clk_cfg", "west"), ("rst_cfg_n", "west")],
        "lanes": [("ing_tdata", 256), ("pfx_data", 128)],
        "center_pins": r"(ing|egr)_t(valid|ready|user|last)|egr_tdata|pfx_(valid|ready|user|last)|clk_core|rst_core_n",
        "chains": 24,
        "tile_chains": 4,
        "chain_clocks": {"clk_core": range(0, 22), "clk_cfg": range(22, 24)},
        "chain_limit": 4000,
        "end_reach": 24.0,
        "scan_skip": ["u_rst_core.*", "u_rst_cfg.*"],
        "slvt_share": 0.35,
        "faults": ["orient", "chain"],
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# DEF orientations by the names the floorplan scripts use
ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def tokens(path):
    with open(path) as text:
        for line in text:
            for word in line.split():
                yield word


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    words = tokens(path)
    section = None
    for word in words:
        if section is None:
            if word == "UNITS":
                for _ in range(2):
                    next(words)
                design["dbu"] = int(next(words))
            elif word == "DIEAREA":
                values = [next(words) for _ in range(8)]
                design["die"] = (int(values[1]), int(values[2]), int(values[5]), int(values[6]))
            elif word == "ROW":
                values = [next(words) for _ in range(4)]
                design["rows"].append((int(values[2]), int(values[3])))
                rest = []
                for item in words:
                    if item == ";":
                        break
                    rest.append(item)
                design["rows"][-1] += (int(rest[2]), int(rest[6]))
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = word
                next(words)
                next(words)
        elif word == "END":
            next(words)
            section = None
        elif word == "-":
            item = []
            for part in words:
                if part == ";":
                    break
                item.append(part)
            record(design, section, item)
    return design


def record(design, section, item):
    name = unescape(item[0])
    if section == "COMPONENTS":
        component = {"master": item[1], "status": None}
        for index, word in enumerate(item):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = int(item[index + 2])
                component["y"] = int(item[index + 3])
                component["orient"] = ORIENTS[item[index + 5]]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": None, "layers": set()}
        for index, word in enumerate(item):
            if word == "NET":
                pin["net"] = unescape(item[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = item[index + 1]
            elif word == "LAYER":
                pin["layers"].add(item[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["x"] = int(item[index + 2])
                pin["y"] = int(item[index + 3])
            elif word == "USE":
                pin["use"] = item[index + 1]
        design["pins"][name] = pin
    elif section == "NETS":
        terms = []
        index = 1
        while index < len(item):
            if item[index] == "(":
                terms.append((unescape(item[index + 1]), item[index + 2]))
                index += 4
            elif item[index] == "+":
                break
            else:
                index += 1
        design["nets"][name] = terms
    elif section == "SPECIALNETS":
        for index, word in enumerate(item):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(item):
                design["special_layers"].add(item[index + 1])


def row_height(design):
    ys = sorted({y for _, y, _, _ in design["rows"]})
    return min(upper - lower for lower, upper in zip(ys, ys[1:]))


def setting(path, name):
    with open(path) as text:
        found = re.search(r"^set %s (.*)$" % name, text.read(), re.M)
    return found.group(1).strip("{} ") if found else None


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, ok, text):
        (self.passes if ok else self.failures).append(text)


def check_utilization(check, design, sizes, classes, targets, setup):
    dbu = design["dbu"]
    core_area = sum(count * step * row_height(design) for _, _, count, step in design["rows"]) / dbu / dbu
    cell_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if classes.get(component["master"], "").startswith("BLOCK"):
            continue
        cell_area += width * height
    placed = cell_area / core_area
    low, high = targets["placed_utilization"]
    check.expect(low <= placed <= high,
                 "placed utilization %.1f%% within %.0f%% to %.0f%%" % (100 * placed, 100 * low, 100 * high))
    flow = float(setting(setup, "core_utilization"))
    check.expect(abs(flow - targets["utilization"]) < 1e-6,
                 "floorplan sized for %.0f%% utilization (flow %.0f%%)" % (100 * targets["utilization"], 100 * flow))


def check_flavours(check, design, classes, targets):
    cells = [component["master"] for component in design["components"].values()
             if not classes.get(component["master"], "").startswith("BLOCK")]
    share = sum(1 for master in cells if master.endswith("_SL")) / len(cells)
    check.expect(share <= targets["slvt_share"], "SLVT cells %.1f%% of %d, at most %.0f%%"
                 % (100 * share, len(cells), 100 * targets["slvt_share"]))


def check_keepouts(check, design, sizes, classes):
    xs = [x for x, _, _, _ in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]]
    dbu = design["dbu"]
    core = (min(xs), min(ys),
            max(x + count * step for x, _, count, step in design["rows"]),
            max(ys) + row_height(design))
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        if component["status"] is None:
            unplaced.append(name)
            continue
        if classes.get(component["master"], "").startswith("BLOCK"):
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + round(width * dbu), y0 + round(height * dbu)
        if x0 < core[0] or y0 < core[1] or x1 > core[2] or y1 > core[3]:
            outside.append(name)
    check.expect(not unplaced, "every cell placed (%d unplaced)" % len(unplaced))
    check.expect(not outside, "every cell inside the core (%d outside%s)"
                 % (len(outside), ", such as " + outside[0] if outside else ""))


def check_pins(check, design, targets, limits):
    x0, y0, x1, y1 = design["die"]
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        gaps = {"east": x1 - pin["x"], "west": pin["x"] - x0, "north": y1 - pin["y"], "south": pin["y"] - y0}
        edge = min(gaps, key=gaps.get)
        if edge != targets["pin_edge"]:
            wrong_side.append(name)
        if pin["layers"] != {targets["pin_layer"]}:
            wrong_layer.append(name)
    check.expect(not wrong_side, "signal pins on the %s edge (%d elsewhere%s)"
                 % (targets["pin_edge"], len(wrong_side), ", such as " + wrong_side[0] if wrong_side else ""))
    check.expect(not wrong_layer, "signal pins on %s (%d on other layers)" % (targets["pin_layer"], len(wrong_layer)))


def check_layers(check, design, limits, setup):
    top = LAYERS.index(limits["routing"]["top_layer"])
    top_supply = LAYERS.index(limits["routing"]["top_supply_layer"])
    signal = setting(setup, "signal_layers").split("-")[1]
    clock = setting(setup, "clock_layers").split("-")[1]
    check.expect(LAYERS.index(signal) <= top, "signal routing up to %s, at most %s" % (signal, LAYERS[top]))
    check.expect(LAYERS.index(clock) <= top, "clock routing up to %s, at most %s" % (clock, LAYERS[top]))
    supply = max((LAYERS.index(layer) for layer in design["special_layers"] if layer in LAYERS), default=0)
    check.expect(supply <= top_supply, "power grid up to %s, at most %s" % (LAYERS[supply], LAYERS[top_supply]))
    pin_layers = {layer for pin in design["pins"].values() for layer in pin["layers"]}
    highest = max(LAYERS.index(layer) for layer in pin_layers)
    check.expect(highest <= top_supply, "pins up to %s" % LAYERS[highest])


def check_macros(check, design, classes, targets):
    for name, component in design["components"].items():
        if not classes.get(component["master"], "").startswith("BLOCK"):
            continue
        allowed = targets["macro_orients"].get(component["master"], [])
        check.expect(component["orient"] in allowed and component["status"] == "FIXED",
                     "macro %s fixed in %s (allowed %s)" % (name, component["orient"], " ".join(allowed)))


class Netlist:
    """Drivers and loads of the placed netlist, for tracing scan chains and clocks."""

    def __init__(self, design, pins_of, classes):
        self.components = design["components"]
        self.classes = classes
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        self.drivers = {}
        self.ports = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.ports[net] = pin
                    continue
                direction = pins_of.get(self.components[inst]["master"], {}).get(pin)
                if direction == "OUTPUT":
                    self.outputs.setdefault(inst, {})[pin] = net
                    self.drivers[net] = inst
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
                    self.inputs.setdefault(inst, {})[pin] = net

    def master(self, inst):
        return self.components[inst]["master"]

    def is_buffer(self, inst):
        return self.master(inst).startswith(("BUF", "HB", "INV"))

    def is_block(self, inst):
        return self.classes.get(self.master(inst), "").startswith("BLOCK")

    # Next scan input on a net through buffers: a flop's SI or a block's scan_in
    def next_link(self, net, seen):
        for inst, pin in self.loads.get(net, []):
            if pin == "SI" or (pin.startswith("scan_in[") and self.is_block(inst)):
                return inst, pin
        for inst, pin in self.loads.get(net, []):
            if self.is_buffer(inst) and inst not in seen:
                seen.add(inst)
                found = self.next_link(self.outputs[inst]["Y"], seen)
                if found:
                    return found
        return None

    def reaches(self, net, target, seen):
        if net == target:
            return True
        for inst, pin in self.loads.get(net, []):
            if self.is_buffer(inst) and inst not in seen:
                seen.add(inst)
                if self.reaches(self.outputs[inst]["Y"], target, seen):
                    return True
        return False

    # Links from a scan input net to the net that should reach the scan output,
    # each a flop's SI or a block's scan_in, stopping at a link already on a chain
    def trace(self, start, end, on_chain):
        links = []
        net = start
        link = self.next_link(net, set()) if net else None
        while link and link not in on_chain:
            on_chain.add(link)
            links.append(link)
            inst, pin = link
            output = "QN" if pin == "SI" else pin.replace("scan_in", "scan_out")
            net = self.outputs.get(inst, {}).get(output)
            link = self.next_link(net, set()) if net else None
        closed = end is not None and net is not None and self.reaches(net, end, set())
        return links, closed

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    def clock(self, inst, pin):
        net = self.inputs.get(inst, {}).get(pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.ports:
                return self.ports[net]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if self.is_buffer(driver):
                net = self.inputs[driver].get("A")
            elif self.master(driver).startswith("ICG"):
                net = self.inputs[driver].get("CLK")
            else:
                return None
        return None


def plain_flops(design, targets):
    return [name for name, component in design["components"].items()
            if component["master"].startswith("DFF")
            and not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in targets["scan_skip"])]


def check_chains(check, design, netlist, pins_of, targets):
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in pins_of.get(component["master"], {})}
    plain = plain_flops(design, targets)
    check.expect(not plain, "every flop is a scan flop (%d plain%s)"
                 % (len(plain), ", such as " + plain[0] if plain else ""))

    on_chain = set()
    lengths = []
    for chain in range(targets["chains"]):
        links, closed = netlist.trace(port_net.get("scan_in[%d]" % chain), port_net.get("scan_out[%d]" % chain),
                                      on_chain)
        length = len(links)
        check.expect(length > 0 and closed,
                     "chain %d runs from scan_in[%d] through %d flops to scan_out[%d]" % (chain, chain, length, chain))
        lengths.append(length)
    missing = scan_flops - {inst for inst, _ in on_chain}
    check.expect(not missing, "every scan flop is on a chain (%d off%s)"
                 % (len(missing), ", such as " + sorted(missing)[0] if missing else ""))
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= 1.05 * min(lengths), "chains balanced (%d to %d flops)"
                     % (min(lengths), max(lengths)))


def box(design, sizes, name):
    component = design["components"].get(name)
    if component is None or component["status"] is None:
        return None
    width, height = sizes[component["master"]]
    dbu = design["dbu"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def microns(design, value):
    return value / design["dbu"]


def check_outline(check, design, targets):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    check.expect(width == targets["aspect"] * height, "outline %d x %d database units (%.3f x %.3f um), exactly %d:1"
                 % (width, height, microns(design, width), microns(design, height), targets["aspect"]))


# Tile 4m+b sits in group m, slots 0 and 1 west of the hub, even tiles in the upper row
def tile_boxes(design, sizes, targets):
    return {tile: box(design, sizes, "u_tile_%d" % tile) for tile in range(4 * targets["hubs"])}


# Span between the pin edges of hub m's tiles, and the hub column centered in it
def hub_span(boxes, group):
    return boxes[4 * group][2], boxes[4 * group + 2][0]


def hub_column(design, boxes, group, targets):
    west, east = hub_span(boxes, group)
    channel = (east - west - round(targets["hub_width"] * design["dbu"])) // 2
    return west + channel, east - channel


def check_tiles(check, design, sizes, targets):
    boxes = tile_boxes(design, sizes, targets)
    west_orient, east_orient = targets["tile_orients"]
    for group in range(targets["hubs"]):
        memories = [box(design, sizes, pattern % group) for pattern in targets["hub_memories"]]
        wrong = []
        for slot in range(4):
            tile = 4 * group + slot
            component = design["components"].get("u_tile_%d" % tile)
            tile_box = boxes[tile]
            upper = boxes[4 * group + (slot & 2)]
            lower = boxes[4 * group + (slot & 2) + 1]
            if None in (tile_box, upper, lower) or None in memories:
                wrong.append("u_tile_%d" % tile)
                continue
            west = slot < 2
            beside = (tile_box[2] <= min(memory[0] for memory in memories) if west
                      else tile_box[0] >= max(memory[2] for memory in memories))
            if (component["status"] != "FIXED" or component["orient"] != (west_orient if west else east_orient)
                    or not beside or tile_box[0] != upper[0] or upper[1] <= lower[1]):
                wrong.append("u_tile_%d" % tile)
        check.expect(not wrong, "group %d: u_tile_%d, u_tile_%d fixed %s west of hub %d, u_tile_%d, u_tile_%d "
                     "fixed %s east of it, even tiles above%s"
                     % (group, 4 * group, 4 * group + 1, west_orient, group, 4 * group + 2, 4 * group + 3,
                        east_orient, " (wrong: %s)" % " ".join(wrong) if wrong else ""))


def check_channels(check, design, sizes, targets):
    boxes = tile_boxes(design, sizes, targets)
    if None in boxes.values():
        check.expect(False, "channels measured (tiles missing)")
        return
    limit = targets["channel_limit"]

    def expect_range(channels, text):
        low, high = min(channels), max(channels)
        check.expect(0 <= low and high <= limit, "%s %.3f to %.3f um, at most %.0f"
                     % (text, low, high, limit))

    rows = [microns(design, boxes[tile][1] - boxes[tile + 1][3]) for tile in range(0, len(boxes), 2)]
    expect_range(rows, "channels between the tile rows")
    groups = [microns(design, boxes[4 * group + 4 + row][0] - boxes[4 * group + 2 + row][2])
              for group in range(0, targets["hubs"], 2) for row in (0, 1)]
    expect_range(groups, "channels between the tiles of groups 0 and 1, 2 and 3")

    pins = []
    for group in range(targets["hubs"]):
        west, east = hub_span(boxes, group)
        pins.append((microns(design, east - west) - targets["hub_width"]) / 2)
    expect_range(pins, "channels between the tiles and the %.0f um hub columns" % targets["hub_width"])


def check_memories(check, design, sizes, classes, targets):
    boxes = tile_boxes(design, sizes, targets)
    orient = targets["memory_orient"]
    known = set()
    middle = (design["die"][1] + design["die"][3]) / 2
    for group in range(targets["hubs"]):
        names = [pattern % group for pattern in targets["hub_memories"]]
        known.update(names)
        upper, lower = [box(design, sizes, name) for name in names]
        ok = upper is not None and lower is not None and None not in boxes.values()
        if ok:
            west, east = hub_column(design, boxes, group, targets)
            ok = (all(design["components"][name]["status"] == "FIXED" and design["components"][name]["orient"] == orient
                      for name in names)
                  and all(west <= memory[0] and memory[2] <= east for memory in (upper, lower))
                  and upper[0] == lower[0] and upper[1] >= lower[3] and lower[1] < middle < upper[3])
        check.expect(ok, "hub %d: K memory above V memory, fixed %s in the hub column across the middle of the strip"
                     % (group, orient))

    names = targets["center_memories"]
    known.update(names)
    memories = [box(design, sizes, name) for name in names]
    ok = None not in memories and None not in boxes.values()
    if ok:
        west, east = boxes[7][2], boxes[8][0]
        ok = all(design["components"][name]["status"] == "FIXED" and design["components"][name]["orient"] == orient
                 and west <= memory[0] and memory[2] <= east for name, memory in zip(names, memories))
    check.expect(ok, "score and tree memories fixed %s inside the center column" % orient)

    others = [name for name, component in design["components"].items()
              if classes.get(component["master"], "").startswith("BLOCK") and component["master"] not in targets["blocks"]
              and name not in known]
    check.expect(not others, "no other memories (%d%s)" % (len(others), ", such as " + others[0] if others else ""))


def check_halos(check, design, sizes, classes, setup):
    halo = round(float(setting(setup, "macro_halo")) * design["dbu"])
    blocks = []
    cells = []
    for name, component in design["components"].items():
        if component["status"] is None:
            continue
        target = blocks if classes.get(component["master"], "").startswith("BLOCK") else cells
        target.append(box(design, sizes, name))
    cells.sort()
    starts = [cell[0] for cell in cells]
    widest = max(cell[2] - cell[0] for cell in cells)
    inside = 0
    for x0, y0, x1, y1 in blocks:
        index = bisect.bisect_left(starts, x0 - halo - widest)
        while index < len(cells) and cells[index][0] < x1 + halo:
            cx0, cy0, cx1, cy1 = cells[index]
            if cx1 > x0 - halo and cy0 < y1 + halo and cy1 > y0 - halo:
                inside += 1
            index += 1
    check.expect(inside == 0, "no cell within %.2f um of a tile or memory (%d inside)"
                 % (microns(design, halo), inside))


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    gaps = {"east": x1 - pin["x"], "west": pin["x"] - x0, "north": y1 - pin["y"], "south": pin["y"] - y0}
    return min(gaps, key=gaps.get)


def check_top_pins(check, design, sizes, targets, limits):
    signal = {name: pin for name, pin in design["pins"].items() if pin.get("use") not in ("POWER", "GROUND")}
    wrong_side = []
    for name, pin in signal.items():
        edges = [edge for prefix, edge in targets["pin_edges"] if name.startswith(prefix)]
        if not edges or pin_edge(design, pin) != edges[0]:
            wrong_side.append(name)
    rules = {}
    for prefix, edge in targets["pin_edges"]:
        rules.setdefault(edge, []).append(prefix)
    check.expect(not wrong_side, "signal pins %s (%d elsewhere%s)"
                 % (", ".join("%s %s" % (" ".join(prefixes), edge) for edge, prefixes in rules.items()),
                    len(wrong_side), ", such as " + wrong_side[0] if wrong_side else ""))

    boxes = tile_boxes(design, sizes, targets)
    if None in boxes.values():
        check.expect(False, "lane pins measured (tiles missing)")
        return
    astray = []
    for group in range(targets["hubs"]):
        west, east = hub_span(boxes, group)
        for bus, width in targets["lanes"]:
            for bit in range(width * group, width * (group + 1)):
                name = "%s[%d]" % (bus, bit)
                if name not in signal or not west <= signal[name]["x"] <= east:
                    astray.append(name)
    check.expect(not astray, "stream lanes over their hub columns (%d elsewhere%s)"
                 % (len(astray), ", such as " + astray[0] if astray else ""))

    west, east = boxes[7][2], boxes[8][0]
    central = [name for name in signal if re.fullmatch(targets["center_pins"] + r"(\[\d+\])?", name)]
    astray = [name for name in central if not west <= signal[name]["x"] <= east]
    check.expect(central and not astray, "stream control, egress lanes, clk_core and rst_core_n over the center column "
                 "(%d of %d elsewhere%s)" % (len(astray), len(central), ", such as " + astray[0] if astray else ""))

    top = LAYERS.index(limits["routing"]["top_layer"])
    highest = max(LAYERS.index(layer) for pin in signal.values() for layer in pin["layers"])
    check.expect(highest <= top, "signal pins up to %s, at most %s" % (LAYERS[highest], LAYERS[top]))


def check_top_chains(check, design, netlist, sizes, pins_of, targets):
    dbu = design["dbu"]
    plain = plain_flops(design, targets)
    check.expect(not plain, "every flop is a scan flop but the synchronizers' (%d plain%s)"
                 % (len(plain), ", such as " + plain[0] if plain else ""))

    tiles = 4 * targets["hubs"]
    clock_of = {chain: clock for clock, chains in targets["chain_clocks"].items() for chain in chains}
    on_chain = set()
    wrong_tiles = []
    wrong_clock = []
    far_ends = []
    farthest = 0.0
    longest = 0
    for chain in range(targets["chains"]):
        scan_in = design["pins"].get("scan_in[%d]" % chain)
        scan_out = design["pins"].get("scan_out[%d]" % chain)
        links, closed = netlist.trace(scan_in and scan_in["net"], scan_out and scan_out["net"], on_chain)
        flops = [inst for inst, pin in links if pin == "SI"]
        blocks = [(inst, pin) for inst, pin in links if pin != "SI"]
        through = " and u_tile_%d" % chain if chain < tiles else ""
        check.expect(closed and flops, "chain %d runs from scan_in[%d] through %d flops%s to scan_out[%d]"
                     % (chain, chain, len(flops), through, chain))

        expected = [("u_tile_%d" % chain, "scan_in[%d]" % part) for part in range(targets["tile_chains"])]
        if blocks != (expected if chain < tiles else []):
            wrong_tiles.append(chain)
        if chain >= tiles:
            longest = max(longest, len(flops))
        clocks = {netlist.clock(inst, "CLK") for inst in flops}
        clocks |= {netlist.clock(inst, "clk_core") for inst, _ in blocks}
        if clocks != {clock_of.get(chain)}:
            wrong_clock.append(chain)

        # Both ends must be flops, not a tile's scan pins
        for pin, end in ((scan_in, links[0] if links else None), (scan_out, links[-1] if links else None)):
            if pin is None or end is None or end[1] != "SI":
                far_ends.append(chain)
                continue
            x0, y0, x1, y1 = box(design, sizes, end[0])
            distance = (abs((x0 + x1) / 2 - pin["x"]) + abs((y0 + y1) / 2 - pin["y"])) / dbu
            farthest = max(farthest, distance)
            if distance > targets["end_reach"]:
                far_ends.append(chain)

    check.expect(not wrong_tiles, "chains 0 to %d each pass their own tile's %d chains in order and the others "
                 "no tile (%d wrong%s)" % (tiles - 1, targets["tile_chains"], len(wrong_tiles),
                                           ", such as chain %d" % wrong_tiles[0] if wrong_tiles else ""))
    check.expect(0 < longest <= targets["chain_limit"], "chains %d to %d of the top's own flops at most %d long "
                 "(longest %d)" % (tiles, targets["chains"] - 1, targets["chain_limit"], longest))
    check.expect(not wrong_clock, "each chain on its clock: %s (%d wrong%s)"
                 % (", ".join("%d to %d %s" % (chains[0], chains[-1], clock)
                              for clock, chains in targets["chain_clocks"].items()),
                    len(wrong_clock), ", such as chain %d" % wrong_clock[0] if wrong_clock else ""))
    check.expect(not far_ends, "every chain starts and ends at a flop within %.0f um of its pins (farthest %.1f um%s)"
                 % (targets["end_reach"], farthest, ", chain %d beyond" % far_ends[0] if far_ends else ""))

    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in pins_of.get(component["master"], {})}
    missing = scan_flops - {inst for inst, _ in on_chain}
    check.expect(not missing, "every scan flop is on a chain (%d off%s)"
                 % (len(missing), ", such as " + sorted(missing)[0] if missing else ""))


def inject(design, fault):
    """Deliberate faults, to see the check fail."""
    if fault == "pin_side":
        name = next(name for name, pin in design["pins"].items() if pin.get("use") not in ("POWER", "GROUND"))
        design["pins"][name]["x"] = design["die"][0]
    elif fault == "chain":
        net = next(net for net, terms in design["nets"].items() if any(pin == "SI" for _, pin in terms))
        design["nets"][net] = [term for term in design["nets"][net] if term[1] != "SI"]
    elif fault == "layer":
        design["special_layers"].add("M9")
    elif fault == "orient":
        tile = design["components"]["u_tile_5"]
        tile["orient"] = "MY" if tile["orient"] == "R0" else "R0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--fault", choices=["pin_side", "chain", "layer", "orient"],
                        help="plant a fault in the design as read, which must fail the check")
    args = parser.parse_args()
    targets = TARGETS[args.level]
    if args.fault and args.fault not in targets["faults"]:
        parser.error("fault %s does not apply to %s" % (args.fault, args.level))

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))
    views = os.environ.get("TILE_VIEWS", "build/tva_tile/views")
    lefs += [os.path.join(views, block + ".lef") for block in targets.get("blocks", [])]
    sizes, classes, pins_of = read_lef(lefs)
    with open("signoff/%s.limits.toml" % args.level, "rb") as text:
        limits = tomllib.load(text)
    setup = "flow/%s/setup.tcl" % args.level

    design = read_def(args.def_file)
    if args.fault:
        inject(design, args.fault)

    netlist = Netlist(design, pins_of, classes)
    check = Check()
    if args.level == "tva_top":
        check_outline(check, design, targets)
        check_keepouts(check, design, sizes, classes)
        check_flavours(check, design, classes, targets)
        check_tiles(check, design, sizes, targets)
        check_channels(check, design, sizes, targets)
        check_memories(check, design, sizes, classes, targets)
        check_halos(check, design, sizes, classes, setup)
        check_top_pins(check, design, sizes, targets, limits)
        check_top_chains(check, design, netlist, sizes, pins_of, targets)
    else:
        check_utilization(check, design, sizes, classes, targets, setup)
        check_keepouts(check, design, sizes, classes)
        check_flavours(check, design, classes, targets)
        check_pins(check, design, targets, limits)
        check_macros(check, design, classes, targets)
        check_chains(check, design, netlist, pins_of, targets)
    check_layers(check, design, limits, setup)

    for text in check.passes:
        print("PASS  " + text)
    for text in check.failures:
        print("FAIL  " + text)
    print("%d passed, %d failed" % (len(check.passes), len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
