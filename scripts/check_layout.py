#!/usr/bin/env python3
"""Placed-design check against the floorplan and scan targets of one level."""

import argparse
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
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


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
                component["orient"] = item[index + 5]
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


def check_chains(check, design, pins_of, targets):
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            direction = pins_of.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    output_net = {}
    for (inst, pin), net in drivers.items():
        output_net.setdefault(inst, {})[pin] = net
    scan_flops = {name for name, component in design["components"].items()
                  if "SI" in pins_of.get(component["master"], {})}
    plain_flops = [name for name, component in design["components"].items()
                   if component["master"].startswith(("DFFHQN", "DFFHQx"))
                   and not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in targets["scan_skip"])]
    check.expect(not plain_flops, "every flop is a scan flop (%d plain%s)"
                 % (len(plain_flops), ", such as " + plain_flops[0] if plain_flops else ""))

    def next_flop(net, seen):
        for inst, pin in loads.get(net, []):
            if pin == "SI":
                return inst
        for inst, pin in loads.get(net, []):
            master = design["components"][inst]["master"]
            if master.startswith(("BUF", "HB", "INV")) and inst not in seen:
                seen.add(inst)
                found = next_flop(output_net[inst]["Y"], seen)
                if found:
                    return found
        return None

    def reaches(net, target, seen):
        if net == target:
            return True
        for inst, pin in loads.get(net, []):
            master = design["components"][inst]["master"]
            if master.startswith(("BUF", "HB", "INV")) and inst not in seen:
                seen.add(inst)
                if reaches(output_net[inst]["Y"], target, seen):
                    return True
        return False

    on_chain = set()
    lengths = []
    for chain in range(targets["chains"]):
        net = port_net.get("scan_in[%d]" % chain)
        end = port_net.get("scan_out[%d]" % chain)
        length = 0
        flop = next_flop(net, set()) if net else None
        last_net = net
        while flop and flop not in on_chain:
            on_chain.add(flop)
            length += 1
            last_net = output_net.get(flop, {}).get("QN")
            flop = next_flop(last_net, set()) if last_net else None
        closed = end is not None and last_net is not None and reaches(last_net, end, set())
        check.expect(length > 0 and closed,
                     "chain %d runs from scan_in[%d] through %d flops to scan_out[%d]" % (chain, chain, length, chain))
        lengths.append(length)
    missing = scan_flops - on_chain
    check.expect(not missing, "every scan flop is on a chain (%d off%s)"
                 % (len(missing), ", such as " + sorted(missing)[0] if missing else ""))
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= 1.05 * min(lengths), "chains balanced (%d to %d flops)"
                     % (min(lengths), max(lengths)))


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--fault", choices=["pin_side", "chain", "layer"],
                        help="plant a fault in the design as read, which must fail the check")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))
    sizes, classes, pins_of = read_lef(lefs)
    with open("signoff/%s.limits.toml" % args.level, "rb") as text:
        limits = tomllib.load(text)
    setup = "flow/%s/setup.tcl" % args.level
    targets = TARGETS[args.level]

    design = read_def(args.def_file)
    if args.fault:
        inject(design, args.fault)

    check = Check()
    check_utilization(check, design, sizes, classes, targets, setup)
    check_keepouts(check, design, sizes, classes)
    check_flavours(check, design, classes, targets)
    check_pins(check, design, targets, limits)
    check_macros(check, design, classes, targets)
    check_chains(check, design, pins_of, targets)
    check_layers(check, design, limits, setup)

    for text in check.passes:
        print("PASS  " + text)
    for text in check.failures:
        print("FAIL  " + text)
    print("%d passed, %d failed" % (len(check.passes), len(check.failures)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
