#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain lengths and polarities of a netlist
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
parser.add_argument("--scan-in", default="scan_in")
parser.add_argument("--scan-out", default="scan_out")
args = parser.parse_args()

SCAN_CELL = re.compile(r"SDFH")
PASS_CELL = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(text):
    print(f"scan chains: {text}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# ============================================================================
# Netlist
# ============================================================================

source = open(args.netlist).read()
module = re.search(r"^module\s+" + re.escape(args.top) + r"\b(.*?)^endmodule", source, re.M | re.S)
if not module:
    fail(f"no module {args.top} in {args.netlist}")
_, body = module.group(1).split(";", 1)

match = re.search(r"^\s*input\s+\[(\d+):0\]\s+" + re.escape(args.scan_in) + r"\s*;", body, re.M)
if not match:
    fail(f"no input bus {args.scan_in}")
chains = int(match.group(1)) + 1

# Every statement of the netlist ends with a semicolon at the end of a line.
declaration = re.compile(r"^\s*(input|output|inout|wire)\b")
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S)
pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
alias = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;")

driver = {}
cells = {}
scan_flops = 0
for statement in re.split(r";(?=\s*\n)", body):
    if not statement.strip() or declaration.match(statement):
        continue
    statement = statement + ";"
    found = alias.match(statement)
    if found:
        driver[net_name(found.group(1))] = ("assign", None, net_name(found.group(2)))
        continue
    found = instance.match(statement)
    if not found:
        fail(f"statement not read: {statement.strip()[:120]}")
    cell, name = found.group(1), net_name(found.group(2))
    pins = {p: net_name(n) for p, n in pin.findall(found.group(3))}
    cells[name] = (cell, pins)
    if SCAN_CELL.match(cell):
        scan_flops += 1
    for p, n in pins.items():
        if p in OUTPUT_PINS and n:
            driver[n] = ("cell", name, p)

if scan_flops < 2 * chains:
    fail(f"only {scan_flops} scan flops for {chains} chains")

# ============================================================================
# Lengths
# ============================================================================

# The stitching cuts the scan flops into one band of equal count a chain, so
# chain c holds (c + 1) * N / chains - c * N / chains flops, rounded down.
expected = [(c + 1) * scan_flops // chains - c * scan_flops // chains for c in range(chains)]

# ============================================================================
# Trace
# ============================================================================

# Each chain is followed back from its scan_out bit through buffers and
# inverters and over SI, as far as it goes.
lines = []
plusargs = [f"+chains={chains}"]
for c in range(chains):
    net = f"{args.scan_out}[{c}]"
    flops = 0
    inverters = 0
    end = None
    seen = set()
    while end is None:
        if net in seen:
            end = f"loop at {net}"
            break
        seen.add(net)
        if net == f"{args.scan_in}[{c}]":
            end = "ok"
            break
        if net.startswith(args.scan_in + "["):
            end = f"reaches {net}"
            break
        if re.fullmatch(r"\d*'[bh][01]", net):
            end = f"tied to {net}"
            break
        if net not in driver:
            end = f"stops at {net}, which has no driver"
            break
        kind, name, detail = driver[net]
        if kind == "assign":
            net = detail
            continue
        cell, pins = cells[name]
        if SCAN_CELL.match(cell) and detail == "QN":
            flops += 1
            net = pins.get("SI", "")
        elif PASS_CELL.match(cell) and "A" in pins:
            inverters += 1 if INVERTING.match(cell) else 0
            net = pins["A"]
        else:
            end = f"stops at {name} ({cell}.{detail})"
    lines.append((c, expected[c], flops, inverters, end))
    plusargs.append(f"+length{c}={expected[c]}")
    plusargs.append(f"+invert{c}={inverters % 2}")

print(f"scan chains: {scan_flops} scan flops in {chains} chains of {args.netlist}")
print(f"{'chain':>6} {'expected':>9} {'traced':>7} {'inverters':>10}  end")
for c, length, flops, inverters, end in lines:
    print(f"{c:>6} {length:>9} {flops:>7} {inverters:>10}  {end}")

with open(args.plusargs, "w") as out:
    out.write("\n".join(plusargs) + "\n")
