#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Kit cell models for every threshold-voltage suffix
# ============================================================================

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--clock-to-output", default="0.01", help="flop output delay in ns")
parser.add_argument("--suffixes", default="L SL R")
parser.add_argument("models", nargs="+", help="the kit's RVT models")
args = parser.parse_args()

KIT_SUFFIX = re.compile(r"_ASAP7_75t_R\b")

# The flops get a small output delay in this copy. With zero delays a flop
# whose clock passes more buffers than that of the flop ahead of it on the
# chain would take the new value at the same edge, and the chain would seem
# short.
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)

texts = []
for path in args.models:
    text = pathlib.Path(path).read_text()
    text = FLOP_OUTPUT.sub(rf"\1buf #({args.clock_to_output}) (\2, \3);", text)
    texts.append(text)

with open(args.out, "w") as out:
    for suffix in args.suffixes.split():
        for text in texts:
            out.write(KIT_SUFFIX.sub(f"_ASAP7_75t_{suffix}", text))
            out.write("\n")
