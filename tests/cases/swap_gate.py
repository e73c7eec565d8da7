#!/usr/bin/env python3
# ============================================================================
# swap_gate.py
# Change one gate of a netlist for a bad-input test
# ============================================================================

import re
import sys

# Cells of the same size and pins whose functions differ
SWAPS = {}
for size in ("xp5", "x1", "x2"):
    SWAPS[f"XOR2{size}"] = f"XNOR2{size}"
    SWAPS[f"XNOR2{size}"] = f"XOR2{size}"
for size in ("x2", "x4", "x6"):
    SWAPS[f"AND2{size}"] = f"OR2{size}"
    SWAPS[f"OR2{size}"] = f"AND2{size}"
for size in ("xp33", "xp67", "x1", "x1p5", "x2"):
    SWAPS[f"NAND2{size}"] = f"NOR2{size}"
    SWAPS[f"NOR2{size}"] = f"NAND2{size}"

if len(sys.argv) != 3:
    sys.exit("usage: swap_gate.py NETLIST OUTPUT")

text = open(sys.argv[1]).read()
instance = re.compile(r"^(\s*)(" + "|".join(SWAPS) + r")(_ASAP7_75t_\w+)(\s+\S+\s*\()", re.M)
match = instance.search(text)
if not match:
    sys.exit(f"swap_gate.py: no two-input gate to swap in {sys.argv[1]}")

swapped = match[1] + SWAPS[match[2]] + match[3] + match[4]
open(sys.argv[2], "w").write(text[:match.start()] + swapped + text[match.end():])
print(f"{match[2]}{match[3]} swapped for {SWAPS[match[2]]}{match[3]} at{match[4].rstrip('( ')}")
