#!/usr/bin/env python3
"""Targets of one level that the sign-off command does not measure, on its final layout."""

import argparse
import glob
import os
import re
import sys

from check_layout import TARGETS, box, microns, read_def, read_lef, setting, tile_boxes

SLVT_LIMIT = 0.35
TILE_UTILIZATION = 0.58
CHANNEL_LIMIT = 10.0
ASPECT = 7

# Cells without logic, left out of every count
PHYSICAL = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")

FAULTS = {"tva_tile": ["slvt", "utilization", "slew"], "tva_top": ["slvt", "channel", "aspect", "slew"]}


class Check:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def expect(self, ok, text):
        self.lines.append(("PASS  " if ok else "FAIL  ") + text)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def unchecked(self, text):
        self.lines.append("N/A   " + text)

    def note(self, text):
        self.lines.append("INFO  " + text)


def is_block(classes, master):
    return classes.get(master, "").startswith("BLOCK")


def is_physical(classes, master):
    return classes.get(master, "").startswith(PHYSICAL)


def standard_cells(design, classes):
    return {name: component for name, component in design["components"].items()
            if not is_block(classes, component["master"]) and not is_physical(classes, component["master"])}


def core_area(design):
    ys = sorted({y for _, y, _, _ in design["rows"]})
    height = min(upper - lower for lower, upper in zip(ys, ys[1:]))
    dbu = design["dbu"]
    return sum(count * step * height for _, _, count, step in design["rows"]) / dbu / dbu


def check_slvt(check, design, classes, level):
    cells = standard_cells(design, classes)
    if not cells:
        check.expect(False, "SLVT share measured (no standard cells in the layout)")
        return
    slvt = sum(1 for component in cells.values() if component["master"].endswith("_SL"))
    share = slvt / len(cells)
    check.expect(share <= SLVT_LIMIT, "%s: SLVT cells %d of %d standard cells (%.1f%%), at most %.0f%%; "
                 "taps, fill and decap left out" % (level, slvt, len(cells), 100 * share, 100 * SLVT_LIMIT))


# Synthesized cells, each flop at the size of its scan twin
def synthesis_area(netlist, sizes):
    area = 0.0
    count = 0
    unknown = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(netlist) as text:
        for line in text:
            found = pattern.match(line)
            if not found:
                continue
            master = re.sub(r"^DFFHQNx([123])_", r"SDFHx\1_", found.group(1))
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            area += width * height
            count += 1
    return area, count, unknown


def check_utilization(check, design, sizes, classes, netlist, fault):
    flow = float(setting("flow/tva_tile/setup.tcl", "core_utilization"))
    check.expect(abs(flow - TILE_UTILIZATION) < 1e-9, "tile floorplan sized at %.0f%% utilization (flow setting %.1f%%)"
                 % (100 * TILE_UTILIZATION, 100 * flow))

    core = core_area(design)
    if fault == "utilization":
        core *= 0.9
    if not os.path.exists(netlist):
        check.expect(False, "tile utilization at synthesis sizing measured (no netlist %s)" % netlist)
    else:
        area, count, unknown = synthesis_area(netlist, sizes)
        synthesized = area / core
        # The core is rounded to whole rows and sites, so the sized figure may
        # stand a little off the setting
        check.expect(not unknown and count > 0 and abs(synthesized - TILE_UTILIZATION) <= 0.005,
                     "tile utilization at synthesis sizing %.1f%% (%d cells, %.0f um2 with scan flops, over a core "
                     "of %.0f um2), %.0f%% within half a point%s"
                     % (100 * synthesized, count, area, core, 100 * TILE_UTILIZATION,
                        ", cells without a size: " + " ".join(sorted(unknown)) if unknown else ""))

    cells = standard_cells(design, classes)
    cell_area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in cells.values())
    taps = sum(sizes[component["master"]][0] * sizes[component["master"]][1]
               for component in design["components"].values()
               if classes.get(component["master"], "").startswith("CORE WELLTAP"))
    check.note("tile utilization of this layout %.1f%% (%d standard cells, %.0f um2), %.1f%% with taps"
               % (100 * cell_area / core, len(cells), cell_area, 100 * (cell_area + taps) / core))


def check_outline(check, design, fault):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if fault == "aspect":
        width += 1
    check.expect(width == ASPECT * height, "top outline %d x %d database units (%.3f x %.3f um), exactly %d:1"
                 % (width, height, microns(design, width), microns(design, height), ASPECT))


def overlap(low, high, box_low, box_high):
    return box_low < high and box_high > low


# Channel of one tile edge: at each row's height along the edge, the gap to the
# nearest tile, memory or row of cells across it, and the widest gap along the
# edge counts. Rows stop a halo short of every block, so a block counts with its
# halo above and below. A piece of row narrower than the channel limit stands
# inside a channel (the repeater rows between groups) and is measured across.
# Edges with nothing across face the die's margin.
def edge_gaps(design, sizes, classes, targets, fault):
    tiles = tile_boxes(design, sizes, targets)
    if fault == "channel":
        shift = round(6.0 * design["dbu"])
        for tile in (4, 5):
            x0, y0, x1, y1 = tiles[tile]
            tiles[tile] = (x0 + shift, y0, x1 + shift, y1)
    blocks = [("memory", box(design, sizes, name)) for name, component in design["components"].items()
              if is_block(classes, component["master"]) and component["master"] not in targets["blocks"]]
    ys = sorted({y for _, y, _, _ in design["rows"]})
    height = min(upper - lower for lower, upper in zip(ys, ys[1:]))
    halo = round(float(setting("flow/tva_top/setup.tcl", "macro_halo")) * design["dbu"])
    column_least = round(CHANNEL_LIMIT * design["dbu"])
    rows = {}
    for x, y, count, step in design["rows"]:
        rows.setdefault(y, []).append((x, x + count * step))

    gaps = {"tile": [], "memory": [], "logic": []}
    margins = []
    for tile, (x0, y0, x1, y1) in tiles.items():
        others = blocks + [("tile", other) for key, other in tiles.items() if key != tile]
        for side in ("west", "east"):
            widest = None
            for y in ys:
                if not overlap(y0, y1, y, y + height):
                    continue
                spans = [("logic", span) for span in rows[y] if span[1] - span[0] >= column_least]
                spans += [(kind, (other[0], other[2])) for kind, other in others
                          if overlap(y, y + height, other[1] - halo, other[3] + halo)]
                nearest = None
                for kind, (low, high) in spans:
                    gap = low - x1 if side == "east" else x0 - high
                    if gap >= 0 and (nearest is None or gap < nearest[0]):
                        nearest = (gap, kind)
                if nearest and (widest is None or nearest[0] > widest[0]):
                    widest = nearest
            if widest is None:
                margins.append("u_tile_%d %s" % (tile, side))
            else:
                gaps[widest[1]].append((microns(design, widest[0]), "u_tile_%d %s" % (tile, side)))

    between_rows = [(microns(design, tiles[tile][1] - tiles[tile + 1][3]), "u_tile_%d to u_tile_%d" % (tile, tile + 1))
                    for tile in range(0, len(tiles), 2)]
    return between_rows, gaps, margins


def check_channels(check, design, sizes, classes, fault):
    targets = TARGETS["tva_top"]
    tiles = tile_boxes(design, sizes, targets)
    if None in tiles.values():
        check.expect(False, "channels measured (tiles missing from the layout)")
        return
    rows, gaps, margins = edge_gaps(design, sizes, classes, targets, fault)
    labels = [("between the tile rows", rows), ("from a tile to the next tile", gaps["tile"]),
              ("from a tile to a memory", gaps["memory"]), ("from a tile to the rows of a column", gaps["logic"])]
    for label, found in labels:
        if not found:
            check.expect(False, "channels %s measured (none found)" % label)
            continue
        widest = max(found)
        check.expect(widest[0] <= CHANNEL_LIMIT, "channels %s %.3f to %.3f um (%d, widest %s), at most %.0f um"
                     % (label, min(found)[0], widest[0], len(found), widest[1], CHANNEL_LIMIT))
    check.note("tile edges facing the die's margin: %s" % (", ".join(margins) or "none"))


def check_clock_slew(check, level, fault):
    files = sorted(glob.glob("constraints/%s/*.sdc" % level))
    limits = []
    for path in files:
        with open(path) as text:
            lines = text.read().splitlines()
        if fault == "slew":
            lines.append("set_max_transition 60 -clock_path [all_clocks]")
        for number, line in enumerate(lines, 1):
            if re.match(r"\s*set_max_transition\b", line) and "-clock_path" in line:
                limits.append("%s:%d" % (path, number))
    if not files:
        check.expect(False, "constraints of %s found" % level)
    elif limits:
        check.expect(False, "clock-tree slew: set_max_transition -clock_path in %s, and no measurement of the "
                     "clock pins' slew on the final layout is written" % ", ".join(limits))
    else:
        check.unchecked("clock-tree slew: no constraint of %s sets set_max_transition -clock_path (%s read), "
                        "so there is no limit to measure" % (level, ", ".join(os.path.basename(path) for path in files)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(FAULTS))
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist of the tile (default build/tva_tile/1_synth.v)")
    parser.add_argument("--fault", choices=sorted({fault for faults in FAULTS.values() for fault in faults}),
                        help="plant a fault in the design as read, which must fail the check")
    args = parser.parse_args()
    if args.fault and args.fault not in FAULTS[args.level]:
        parser.error("fault %s does not apply to %s" % (args.fault, args.level))

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*L_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeram7_*.lef"))
    lefs += glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))
    if args.level == "tva_top":
        lefs.append(os.path.join(os.environ.get("TILE_VIEWS", "build/tva_tile/views"), "tva_tile.lef"))
    missing = [path for path in lefs + [args.def_file] if not os.path.exists(path)]
    if missing:
        print("FAIL  inputs missing: %s" % " ".join(missing))
        print("0 passed, 1 failed")
        return 1
    sizes, classes, _ = read_lef(lefs)
    design = read_def(args.def_file)
    if args.fault == "slvt":
        for component in design["components"].values():
            component["master"] = re.sub(r"_L$", "_SL", component["master"])

    check = Check()
    check.note("%s layout %s" % (args.level, args.def_file))
    check_slvt(check, design, classes, args.level)
    if args.level == "tva_tile":
        check_utilization(check, design, sizes, classes, args.netlist or "build/tva_tile/1_synth.v", args.fault)
    else:
        check_outline(check, design, args.fault)
        check_channels(check, design, sizes, classes, args.fault)
    check_clock_slew(check, args.level, args.fault)
    check.note("static IR drop is judged by the sign-off command against each level's ir_drop_pct")

    for line in check.lines:
        print(line)
    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
