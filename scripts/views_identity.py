#!/usr/bin/env python3
# ============================================================================
# views_identity.py
# Renamed GDS, netlist and SPEF against the signed-off files
# ============================================================================

import argparse
import itertools
import os
import re

import klayout.db as db

SHOWN = 3


# ============================================================================
# GDS
# ============================================================================

# The view's top cell is given the signed-off name in memory, and the two
# layouts are then compared cell by cell, with every cell, layer, shape,
# instance and property.
def compare_gds(signed_path, view_path, top, cell):
    signed = db.Layout()
    signed.read(signed_path)
    view = db.Layout()
    view.read(view_path)

    signed_tops = [item.name for item in signed.top_cells()]
    view_tops = [item.name for item in view.top_cells()]
    if signed_tops != [top]:
        return False, f"the signed-off GDS has top cells {signed_tops}, not {top} alone"
    if view_tops != [cell]:
        return False, f"top cells {view_tops}, not {cell} alone"
    if cell != top and view.has_cell(top):
        return False, f"a cell {top} beside the top cell {cell}"
    view.rename_cell(view.top_cell().cell_index(), top)

    differences = []
    counted = [0]
    where = {"cell": "", "layer": ""}

    def add(text):
        counted[0] += 1
        if len(differences) < SHOWN:
            differences.append(text)

    # The events pass exactly two values, the object and its properties' id.
    def note(kind):
        def record(item, properties):
            text = f"{kind} {item}"
            if where["cell"]:
                text += " in the top cell" if where["cell"] == top else f" in {where['cell']}"
                text += f" on {where['layer']}" if where["layer"] else ""
            add(text)
        return record

    def begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name if cell_a else cell_b.name
        where["layer"] = ""

    def begin_layer(layer, index_a, index_b):
        where["layer"] = str(layer)

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_dbu_differs = lambda unit_a, unit_b: add(f"database unit {unit_a}, the view {unit_b}")
    diff.on_cell_in_a_only = lambda item: add(f"cell {item.name} only in the signed-off GDS")
    diff.on_cell_in_b_only = lambda item: add(f"cell {item.name} only in the view")
    diff.on_layer_in_a_only = lambda item: add(f"layer {item} only in the signed-off GDS")
    diff.on_layer_in_b_only = lambda item: add(f"layer {item} only in the view")
    diff.on_layer_name_differs = lambda layer_a, layer_b: add(f"layer {layer_a} named {layer_b} in the view")
    diff.on_instance_in_a_only = note("instance only in the signed-off GDS:")
    diff.on_instance_in_b_only = note("instance only in the view:")
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", note(f"{kind} only in the signed-off GDS:"))
        setattr(diff, f"on_{kind}_in_b_only", note(f"{kind} only in the view:"))

    # Shapes and instances are reported only with the verbose flag.
    same = diff.compare(signed, view, db.LayoutDiff.Verbose, 0)

    if not same or counted[0]:
        shown = "; ".join(differences) or "the comparison found a difference it did not name"
        return False, f"{counted[0]} differences, first {shown}"
    return True, f"top cell {cell}, {signed.cells() - 1} child cells and all geometry as signed off"


# ============================================================================
# Text views
# ============================================================================

# Line by line, the view must equal the signed-off file with the design's
# name changed on the one line that carries it.
def compare_text(signed_path, view_path, pattern, top, cell):
    named = 0
    differing = 0
    first = []
    count = 0
    with open(signed_path, "rb") as signed, open(view_path, "rb") as view:
        for count, (wanted, found) in enumerate(itertools.zip_longest(signed, view), start=1):
            if wanted is not None:
                match = pattern.match(wanted)
                if match and match.group("name") == top.encode("ascii"):
                    named += 1
                    wanted = wanted[:match.start("name")] + cell.encode("ascii") + wanted[match.end("name"):]
            if wanted == found:
                continue
            differing += 1
            if len(first) < SHOWN:
                side = " only in the view" if wanted is None else " only in the signed-off file" if found is None else ""
                first.append(f"line {count}{side}")
    if named != 1:
        return False, f"{named} lines of the signed-off file name {top}, expected one"
    if differing:
        counted = f"{differing} lines differ" if differing > 1 else "1 line differs"
        return False, f"{counted}, first {', '.join(first)}"
    kept = "as signed off" if cell == top else "as signed off but for the name"
    return True, f"{count} lines, named {cell}, {kept}"


# ============================================================================
# Report
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="cell name of the signed-off layout")
parser.add_argument("--cell", required=True, help="cell name of the views")
parser.add_argument("--signed", required=True, nargs=3, metavar=("GDS", "NETLIST", "SPEF"))
parser.add_argument("--views", required=True, nargs=3, metavar=("GDS", "NETLIST", "SPEF"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist_name = re.compile(rb"^\s*module\s+(?P<name>[^\s(;]+)")
spef_name = re.compile(rb'^\*DESIGN\s+"(?P<name>[^"]*)"')
items = [
    ("gds", lambda signed, view: compare_gds(signed, view, args.top, args.cell)),
    ("netlist", lambda signed, view: compare_text(signed, view, netlist_name, args.top, args.cell)),
    ("spef", lambda signed, view: compare_text(signed, view, spef_name, args.top, args.cell)),
]

lines = []
failed = 0
for (item, compare), signed, view in zip(items, args.signed, args.views):
    lines.append(f"compared {item} {signed} {view}")
    missing = [path for path in (signed, view) if not os.path.isfile(path)]
    if missing:
        passed, text = False, f"missing: {missing[0]}"
    else:
        passed, text = compare(signed, view)
    lines.append(f"{item} {'PASS' if passed else 'FAIL'} {text}")
    failed += not passed

# The report appears whole or not at all, so that the views check fails on a
# comparison that stopped.
partial = args.out + ".partial"
with open(partial, "w") as report:
    report.write("\n".join(lines) + "\n")
os.replace(partial, args.out)
print("\n".join(lines))
raise SystemExit(1 if failed else 0)
