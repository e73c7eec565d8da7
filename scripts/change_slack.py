#!/usr/bin/env python3
# ============================================================================
# change_slack.py
# Endpoint slack of a change against its base
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="sign-off timing folder of the base layout")
parser.add_argument("--change", required=True, help="sign-off timing folder of the changed layout")
parser.add_argument("--cone", action="append", required=True, help="endpoints behind the changed nets")
parser.add_argument("--tolerance-ps", type=float, default=1.0)
parser.add_argument("--out", required=True)
parser.add_argument("--run", required=True)
args = parser.parse_args()

VIEWS = ["func/SS", "func/FF", "scan_shift/SS", "scan_shift/FF"]


def slacks(folder, view):
    path = pathlib.Path(folder) / view / "sta.tsv"
    if not path.is_file():
        sys.exit(f"change slack: {path} is missing")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            sys.exit(f"change slack: unparsed line {number} of {path}: {line}")
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"change slack: unparsed slack on line {number} of {path}: {line}")
        key = (fields[1], fields[2], fields[5])
        table[key] = min(value, table.get(key, value))
    if not table:
        sys.exit(f"change slack: {path} holds no slack")
    return table


cone = set()
for name in args.cone:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"change slack: {path} is missing")
    cone.update(line.strip() for line in path.read_text().splitlines() if line.strip())


def family(endpoint):
    return re.sub(r"\[\d+\]", "[*]", endpoint.split("/")[0]) + ("/" + endpoint.split("/")[1] if "/" in endpoint else "")


rows = []
outside_worst = (0.0, None)
outside_misses = []
families = collections.defaultdict(lambda: [None, None, 0])
for view in VIEWS:
    base = slacks(args.base, view)
    change = slacks(args.change, view)
    missing = sorted(set(base) ^ set(change))
    if missing:
        side = "base" if missing[0] in base else "change"
        sys.exit(f"change slack: {view}: {len(missing)} endpoints are timed on one side only, first {missing[0]} ({side})")
    for key, before in base.items():
        after = change[key]
        endpoint = key[2]
        if endpoint in cone:
            if key[0] == "max" and view.endswith("SS") or key[0] == "min" and view.endswith("FF"):
                entry = families[(view, key[1], family(endpoint))]
                entry[0] = before if entry[0] is None else min(entry[0], before)
                entry[1] = after if entry[1] is None else min(entry[1], after)
                entry[2] += 1
            continue
        shift = after - before
        if abs(shift) > abs(outside_worst[0]):
            outside_worst = (shift, f"{view} {key[1]} {endpoint}")
        if abs(shift) > args.tolerance_ps:
            outside_misses.append((shift, view, key[1], endpoint, before, after))

lines = [f"Endpoint slack of the change against its base, {args.run}", ""]
lines.append(f"{len(cone)} endpoints lie behind the changed nets; every other endpoint must keep its slack within "
             f"{args.tolerance_ps:.1f} ps.")
lines.append("")
lines.append(f"{'view':<14} {'check':<13} {'endpoints':<56} {'count':>5} {'base ps':>9} {'change ps':>9}")
for (view, check, name), (before, after, count) in sorted(families.items(), key=lambda item: item[1][1]):
    lines.append(f"{view:<14} {check:<13} {name:<56} {count:>5} {before:>9.1f} {after:>9.1f}")
lines.append("")
verdict = "FAIL" if outside_misses else "PASS"
where = outside_worst[1] or "none"
lines.append(f"{verdict}  outside    {len(outside_misses)} endpoints outside the changed cone moved by more than "
             f"{args.tolerance_ps:.1f} ps; the largest shift is {outside_worst[0]:+.2f} ps ({where})")
for shift, view, check, endpoint, before, after in sorted(outside_misses, key=lambda miss: -abs(miss[0]))[:20]:
    lines.append(f"      {view:<14} {check:<13} {endpoint:<56} {before:9.1f} {after:9.1f} {shift:+7.2f}")
worst_change = min((after for before, after, count in families.values()), default=None)
if worst_change is None:
    lines.append("FAIL  cone       no endpoint behind the changed nets was timed")
    verdict = "FAIL"
else:
    lines.append(f"{'FAIL' if worst_change < 0 else 'PASS'}  cone       worst slack behind the changed nets {worst_change:.1f} ps")
    if worst_change < 0:
        verdict = "FAIL"
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
# Endpoints moved outside the cone are a measured miss, which the own-check
# loop shows as open under its pending row. Any other failure is not.
cone_passed = worst_change is not None and worst_change >= 0
if outside_misses and cone_passed:
    print(f"MISS change slack: {len(outside_misses)} endpoints outside the changed cone moved by more than "
          f"{args.tolerance_ps:.1f} ps, the largest {outside_worst[0]:+.2f} ps ({where})")
sys.exit(0 if verdict == "PASS" else 1)
