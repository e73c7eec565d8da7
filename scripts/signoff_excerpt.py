#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py
# Short text excerpt of a sign-off report
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run")
parser.add_argument("--title", required=True, help="first comment line, naming the run")
parser.add_argument("--figures", nargs="*", default=[], help="figures to list")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)
if "verdict" not in report or "checks" not in report or "figures" not in report:
    sys.exit(f"signoff excerpt: {args.report} has no verdict, checks or figures")

print(f"# {args.title}")
print(f"# Generated from {args.report} by scripts/signoff_excerpt.py")
print(f"verdict {report['verdict']}")

# Every check with its status, and the items of any that did not pass
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    print(f"{name:<12} {check['status']:<6} {passed} of {len(items)} items")
    if check["status"] not in ("pass", "n/a", "na"):
        for item in items:
            if item["status"] != "pass":
                print(f"    {item['name']}: {item['status']}: {item.get('text', '')[:160]}")

missing = [name for name in args.figures if name not in report["figures"]]
if missing:
    sys.exit(f"signoff excerpt: no figure {', '.join(missing)} in {args.report}")
for name in args.figures:
    print(f"FIG {name} {report['figures'][name]}")
