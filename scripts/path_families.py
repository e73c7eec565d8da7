#!/usr/bin/env python3
# ============================================================================
# path_families.py
# Failing setup endpoints grouped by path family
# ============================================================================

"""Groups the failing setup endpoints of a sign-off timing table by family,
the register or port names of start and end with their indices taken out."""

import argparse
import collections
import re
import sys


def family(name):
    name = name.split("/")[0]
    name = re.sub(r"\$_.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--top", type=int, default=30, help="families listed")
    args = parser.parse_args()

    families = collections.defaultdict(list)
    paths = 0
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) < 7:
                sys.exit(f"path_families: line {number} has {len(fields)} fields, expected 7")
            paths += 1
            slack = float(fields[4])
            if slack < 0:
                families[(family(fields[6]), family(fields[5]))].append(slack)
    if not paths:
        sys.exit("path_families: the table holds no setup slack")

    failing = sum(len(slacks) for slacks in families.values())
    print(f"{failing} of {paths} setup endpoints fail, in {len(families)} families")
    print(f"{'worst (ps)':>10} {'ends':>5}  start -> end")
    ranked = sorted(families.items(), key=lambda item: min(item[1]))
    for (start, end), slacks in ranked[:args.top]:
        print(f"{min(slacks) * 1000:10.1f} {len(slacks):5d}  {start} -> {end}")


if __name__ == "__main__":
    main()
