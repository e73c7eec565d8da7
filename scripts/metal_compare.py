#!/usr/bin/env python3
# ============================================================================
# metal_compare.py
# Spliced nets against the router's own wiring
# ============================================================================

import argparse
import re
import sys

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"}

parser = argparse.ArgumentParser()
parser.add_argument("--result", required=True, help="DEF written after the splice")
parser.add_argument("--routed", required=True, help="DEF written by the scratch route")
parser.add_argument("--nets", required=True, help="nets that the change file routes, one a line")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def read_def(path, wanted=None):
    """Lines outside sections, and each section's entries by name."""
    header = []
    sections = {}
    section = None
    entry = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if section is None:
                match = re.match(r"(\w+) \d+ ;$", line)
                if match and match.group(1) in SECTIONS:
                    section = match.group(1)
                    sections[section] = {}
                elif line:
                    header.append(line)
                continue
            if line == f"END {section}":
                section = None
                continue
            if wanted is not None and section not in wanted:
                continue
            if entry is None:
                match = re.match(r"\s*- (\S+)(.*)$", line)
                if not match:
                    sys.exit(f"metal compare: unread line in {section} of {path}: {line[:80]}")
                entry = [match.group(1), [match.group(2)]]
            else:
                entry[1].append(line.strip())
            if line.endswith(";"):
                if entry[0] in sections[section]:
                    sys.exit(f"metal compare: {entry[0]} twice in {section} of {path}")
                sections[section][entry[0]] = " ".join(entry[1])
                entry = None
    if section is not None or entry is not None:
        sys.exit(f"metal compare: {path} ends inside {section}")
    return header, sections


def first(names, count=3):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


lines = []


def verdict(name, passed, text):
    lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<12} {text}")


_, result = read_def(args.result)
_, routed = read_def(args.routed, wanted={"NETS"})
with open(args.nets) as listing:
    named = {line.strip() for line in listing if line.strip()}

# Cells, pins, supplies and the nets that the change does not route are
# judged by sign-off's frozen check against the base.

result_nets = result.get("NETS", {})

# Splice: each routed net exactly as the router wrote it

# A spacing rule given to the changed nets stands in the router's DEF, on
# the net and as TAPER on paths near pins. The rule keeps the layers' widths,
# so the spliced nets carry no rule and are compared without those words.
routed_nets = {name: re.sub(r" TAPER\b", "", re.sub(r" \+ NONDEFAULTRULE \S+", "", text))
               for name, text in routed.get("NETS", {}).items()}
differ = {name for name in named if routed_nets.get(name) is None or routed_nets[name] != result_nets.get(name)}
verdict("splice", not differ,
        f"{len(differ)} nets differ from the router's wiring, first {first(differ)}" if differ
        else f"{len(named)} nets exactly as the router wrote them")

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if any(line.startswith("FAIL") for line in lines) else 0)
