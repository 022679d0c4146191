#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts, by KLayout."""

import argparse
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def lefdef_layer_map(lyt):
    # The platform's technology file holds the LEF/DEF layer map as layer_map('A : 1/0';...)
    text = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"def2gds: no LEF/DEF layer map in {lyt}")
    return db.LayerMap.from_string(text.strip()[len("layer_map("):-1].replace("';'", "\n").strip("'"))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' LEFs")
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[], help="cells that may have no layout (glob)")
args = parser.parse_args()

# The DEF is read at the cells' database unit, because a GDS read into a layout
# of another unit takes it over without scaling what is already there
units = set()
for gds in args.gds:
    library = db.Layout()
    library.read(gds)
    units.add(library.dbu)
if len(units) != 1:
    sys.exit(f"def2gds: the cell libraries differ in database unit: {sorted(units)}")

# DEF with every LEF given by full path, so nothing depends on the DEF's folder
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = units.pop()
# KLayout takes a relative LEF path from the DEF's folder, and a macro whose LEF
# it does not find is placed with no size, so that a flipped copy lands one width
# off: every path is made absolute and must exist
lefs = [os.path.abspath(lef) for lef in args.lef]
absent = [lef for lef in lefs if not os.path.isfile(lef)]
if absent:
    sys.exit(f"def2gds: no LEF at {' '.join(absent)}")
config.lef_files = lefs

# Every master that the DEF places must be a macro of those LEFs
macros = set()
for lef in lefs:
    with open(lef) as lines:
        macros.update(match.group(1) for match in map(re.compile(r"\s*MACRO\s+(\S+)").match, lines) if match)
masters = set()
with open(args.def_file) as lines:
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.add(match.group(1))
unknown = sorted(masters - macros)
if unknown:
    sys.exit(f"def2gds: no LEF macro for {len(unknown)} masters: {' '.join(unknown)}")
config.read_lef_with_def = False
config.layer_map = lefdef_layer_map(args.lyt)
config.create_other_layers = False
config.produce_pins = True
config.pins_suffix = ".PIN"
config.produce_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = True
config.cell_outline_layer = "DIEAREA"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_lef_pins = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"def2gds: {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

# The cells keep their names and placements, and take their content from the GDS
placed = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True
    placed.add(cell.name)

# A cell that an earlier file gave is kept, so that a block's GDS, which holds
# the same library cells, adds no second copy of them
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in args.gds:
    layout.read(gds, merge)

missing = []
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.allow_empty):
            print(f"def2gds: {name} has no layout, allowed")
        else:
            missing.append(name)
if missing:
    sys.exit(f"def2gds: no layout for {len(missing)} cells: {' '.join(missing)}")

# Only the design's own tree is written, without the other cells of the libraries
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
# No time stamps, so that the same DEF always streams to the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(args.out, save)
print(f"def2gds: wrote {args.out}, {output.cells()} cells")
