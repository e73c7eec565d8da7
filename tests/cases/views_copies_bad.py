#!/usr/bin/env python3
# ============================================================================
# views_copies_bad.py
# GDS, netlist and SPEF views each one change off
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# M3 in the kit's layer map. The wire moves by 144 database units (36 nm).
MOVED_LAYER = (30, 0)
MOVE = 144

parser = argparse.ArgumentParser()
parser.add_argument("--gds", nargs=2, required=True, metavar=("GOOD", "BAD"))
parser.add_argument("--netlist", nargs=2, required=True, metavar=("GOOD", "BAD"))
parser.add_argument("--spef", nargs=2, required=True, metavar=("GOOD", "BAD"))
parser.add_argument("--spef-name", required=True, help="design name that the bad SPEF carries")
args = parser.parse_args()


def stop(message):
    sys.exit(f"views_copies_bad: {message}")


# One wire of the top cell moved east

layout = db.Layout()
layout.read(args.gds[0])
top = layout.top_cell()
layer = layout.find_layer(*MOVED_LAYER)
if layer is None:
    stop(f"no layer {MOVED_LAYER[0]}/{MOVED_LAYER[1]} in {args.gds[0]}")
wire = next((shape for shape in top.shapes(layer).each() if shape.is_path()), None)
if wire is None:
    stop(f"no wire on {MOVED_LAYER[0]}/{MOVED_LAYER[1]} in {top.name}")
before = str(wire.path)
wire.transform(db.Trans(MOVE, 0))
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(args.gds[1], save)
print(f"views_copies_bad: moved {before} in {top.name} by {MOVE} east")

# The first input of one instance taken onto the net of the next instance's
# same pin

pin = re.compile(r"^(\s+\S+\s+\S+\s+\(\.(\w+)\()([^)]+)(\).*)$")
with open(args.netlist[0]) as netlist:
    lines = netlist.readlines()
changed = None
for number, text in enumerate(lines):
    first = pin.match(text)
    if not first:
        continue
    for later in lines[number + 1:number + 50]:
        second = pin.match(later)
        if second and second.group(2) == first.group(2) and second.group(3) != first.group(3):
            lines[number] = first.group(1) + second.group(3) + first.group(4) + "\n"
            changed = f"line {number + 1}: {first.group(3)} to {second.group(3)} on .{first.group(2)}"
            break
    if changed:
        break
if not changed:
    stop(f"no connection to change in {args.netlist[0]}")
with open(args.netlist[1], "w") as netlist:
    netlist.writelines(lines)
print(f"views_copies_bad: reconnected {changed}")

# Another design's name in the SPEF

with open(args.spef[0], "rb") as good, open(args.spef[1], "wb") as bad:
    renamed = 0
    for text in good:
        if not renamed and text.startswith(b"*DESIGN "):
            text = b'*DESIGN "' + args.spef_name.encode("ascii") + b'"\n'
            renamed = 1
        bad.write(text)
if not renamed:
    stop(f"no *DESIGN line in {args.spef[0]}")
print(f"views_copies_bad: SPEF named {args.spef_name}")
