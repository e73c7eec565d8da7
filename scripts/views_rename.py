#!/usr/bin/env python3
# ============================================================================
# views_rename.py
# Signed-off GDS, netlist and SPEF under the views' cell name
# ============================================================================

import argparse
import pathlib
import re
import sys

STRNAME = 0x06
SNAME = 0x12
ENDLIB = 0x04


def fail(message):
    sys.exit(f"views rename: {message}")


def gds_name(data, start, length):
    return bytes(data[start + 4:start + length]).rstrip(b"\0").decode("ascii")


# Only the top cell's STRNAME record is rewritten, so every other byte of the
# stream stays as the signed-off file has it.
def rename_gds(source, target, top, cell):
    data = memoryview(source.read_bytes())
    found = []
    names = set()
    references = 0
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            fail(f"{source}: record of {length} bytes at byte {position}")
        kind = data[position + 2]
        if kind == STRNAME:
            name = gds_name(data, position, length)
            names.add(name)
            if name == top:
                found.append((position, length))
        elif kind == SNAME and gds_name(data, position, length) == top:
            references += 1
        elif kind == ENDLIB:
            break
        position += length
    if len(found) != 1 or references:
        fail(f"{source}: {len(found)} cells named {top}, {references} references to it, expected one top cell")
    if cell != top and cell in names:
        fail(f"{source} already has a cell named {cell}")

    text = cell.encode("ascii")
    text += b"\0" * (len(text) % 2)
    record = (len(text) + 4).to_bytes(2, "big") + bytes([STRNAME, 0x06]) + text
    start, length = found[0]
    with open(target, "wb") as out:
        out.write(data[:start])
        out.write(record)
        out.write(data[start + length:])


# The one line that names the design is rewritten, the rest copied as bytes.
def rename_line(source, target, pattern, cell):
    data = source.read_bytes()
    matches = list(re.finditer(pattern, data, re.MULTILINE))
    if len(matches) != 1:
        fail(f"{source}: {len(matches)} lines name the design, expected one")
    match = matches[0]
    with open(target, "wb") as out:
        out.write(data[:match.start("name")])
        out.write(cell.encode("ascii"))
        out.write(data[match.end("name"):])


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="cell name of the signed-off layout")
parser.add_argument("--cell", required=True, help="cell name of the views")
parser.add_argument("--gds", required=True, type=pathlib.Path)
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--spef", required=True, type=pathlib.Path)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

top = re.escape(args.top.encode("ascii"))
written = [args.out / f"{args.cell}.{suffix}" for suffix in ("gds", "v", "spef")]
rename_gds(args.gds, written[0], args.top, args.cell)
rename_line(args.netlist, written[1], rb"^\s*module\s+(?P<name>" + top + rb")(?=[\s(;])", args.cell)
rename_line(args.spef, written[2], rb'^\*DESIGN\s+"(?P<name>' + top + rb')"', args.cell)
for path in written:
    print(f"views rename: wrote {path} as {args.cell}")
