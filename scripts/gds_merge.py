#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# GDS of a routed DEF with the kit's cells
# ============================================================================

import argparse
import pathlib
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="technology set-up written by flow/lib/tech.tcl")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Kit files named in the technology set-up

tech = {}
with open(args.tech) as setup:
    for line in setup:
        match = re.match(r"set\s+tech\((\w+)\)\s+(.*)$", line.strip())
        if match:
            tech[match.group(1)] = match.group(2).strip("{}").split()

platform = pathlib.Path(tech["platform_dir"][0])
lefs = tech["tech_lef"] + tech["cell_lefs"] + tech["macro_lefs"]
gds_files = []
for lef in tech["cell_lefs"]:
    found = sorted((platform / "gds").glob(re.sub(r"_1x_(\w+)\.lef$", r"_\1.gds", pathlib.Path(lef).name)))
    if len(found) != 1:
        sys.exit(f"gds merge: expected one GDS for {lef}, found {len(found)}")
    gds_files.append(str(found[0]))
layer_files = sorted((platform / "KLayout").glob("*.lyt"))
if len(layer_files) != 1:
    sys.exit(f"gds merge: expected one .lyt in {platform / 'KLayout'}")

# Layer map and reader settings from the platform's technology file

technology = db.Technology()
technology.load(str(layer_files[0]))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = gds_files
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

# Cells without a layout

library = set()
for path in gds_files:
    kit = db.Layout()
    kit.read(path)
    library.update(cell.name for cell in kit.each_cell())

masters = set()
black_boxes = set()
for path in tech["macro_lefs"]:
    with open(path) as lef:
        black_boxes.update(line.split()[1] for line in lef if line.startswith("MACRO "))
for path in lefs:
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

empty = []
for index in top.called_cells():
    name = layout.cell(index).name
    if name not in masters or name in library or name in black_boxes:
        continue
    empty.append(name)
if empty:
    sys.exit(f"gds merge: {len(empty)} placed cells have no layout, first {sorted(empty)[0]}")

# Top-level pins

# The router's wires reach the port shapes, which the DEF reader draws on the
# pin datatype alone. They are copied to the drawn layer, so that the metal
# of each port is whole for the design rule deck.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawn = layout.layer(info.layer, DRAWN_DATATYPE)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawn).insert(shape)
            copied += 1

# No time stamps, so that one layout always gives one file
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"gds merge: {args.out} with {len(list(top.each_inst()))} instances, {copied} pin shapes copied, "
      f"black boxes {', '.join(sorted(black_boxes - library)) or 'none'}")
