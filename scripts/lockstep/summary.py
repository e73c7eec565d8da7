#!/usr/bin/env python3
# ============================================================================
# summary.py
# Bench and lockstep verdicts of every run
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--runs", required=True, help="one line of plusargs a run")
parser.add_argument("--dir", required=True, help="folder of N.log and N.status")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--expect", choices=["pass", "difference", "order"], default="pass")
args = parser.parse_args()

VERDICT = re.compile(r"^lockstep: (PASS|FAIL) after (\d+) cycles, (\d+) differences(, first on (\S+) in cycle (\d+))?$")
DIFFERENCE = re.compile(r"^lockstep: cycle \d+, ")
ORDER = re.compile(r"^lockstep: descriptor order (PASS|FAIL), (\d+) words written, (\d+) read, (\d+) broken$")

runs = [line.strip() for line in open(args.runs) if line.strip()]
if not runs:
    print(f"lockstep: no runs in {args.runs}", file=sys.stderr)
    sys.exit(1)

# ============================================================================
# Verdicts of each run
# ============================================================================


def read_run(index):
    log_path = os.path.join(args.dir, f"{index}.log")
    status_path = os.path.join(args.dir, f"{index}.status")
    run = {"log": log_path, "status": "none", "bench": "none", "lockstep": "none",
           "cycles": "-", "differences": "-", "shown": [], "first": "", "order": "none", "writes": "-"}
    if os.path.exists(status_path):
        run["status"] = open(status_path).read().strip() or "none"
    if not os.path.exists(log_path):
        run["log"] = "none"
        return run

    lines = open(log_path, errors="replace").read().splitlines()
    bench = {line.strip() for line in lines if line.startswith("BENCH ")}
    if any(line.startswith("BENCH FAIL") for line in bench):
        run["bench"] = "FAIL"
    elif bench == {"BENCH PASS"}:
        run["bench"] = "PASS"
    elif bench:
        run["bench"] = "unparsed"

    verdicts = [line for line in lines if re.match(r"^lockstep: (PASS|FAIL)", line)]
    if len(verdicts) > 1:
        run["lockstep"] = "twice"
    elif verdicts:
        match = VERDICT.match(verdicts[0].strip())
        if not match:
            run["lockstep"] = "unparsed"
        else:
            run["lockstep"] = match.group(1)
            run["cycles"] = match.group(2)
            run["differences"] = match.group(3)
            if match.group(4):
                run["first"] = f"{match.group(5)} in cycle {match.group(6)}"
    run["shown"] = [line for line in lines if DIFFERENCE.match(line)]
    orders = [ORDER.match(line.strip()) for line in lines if line.startswith("lockstep: descriptor order")]
    if len(orders) == 1 and orders[0]:
        run["order"] = orders[0].group(1)
        run["writes"] = orders[0].group(2)
    elif orders:
        run["order"] = "unparsed"
    return run


def clean(run):
    return (run["status"] == "exit 0" and run["bench"] == "PASS" and run["lockstep"] == "PASS"
            and run["differences"] == "0" and not run["shown"] and run["order"] == "PASS"
            and run["writes"] not in ("-", "0"))


# A planted difference must end the run with a non-zero exit, a lockstep FAIL
# with its count and its first differences shown, while the bench still
# passes, because the ports are driven by the unchanged copy.
def caught(run):
    return (run["status"].startswith("exit ") and run["status"] != "exit 0" and run["bench"] == "PASS"
            and run["lockstep"] == "FAIL" and run["differences"] not in ("-", "0") and bool(run["shown"]))


# A planted write to a word whose descriptor is still unread must break the
# descriptor order and end the run with a non-zero exit.
def broken(run):
    return run["status"].startswith("exit ") and run["status"] != "exit 0" and run["order"] == "FAIL"


results = [read_run(index) for index in range(len(runs))]

# ============================================================================
# Summary
# ============================================================================

width = max(len(run) for run in runs) + 2
rows = [args.title, "",
        f"{'run':<{width}}{'bench':<8}{'lockstep':<10}{'cycles':>8}{'differences':>13}  {'order':<10}"
        f"{'writes':>8}  {'end':<10}log"]
for name, run in zip(runs, results):
    rows.append(f"{name:<{width}}{run['bench']:<8}{run['lockstep']:<10}{run['cycles']:>8}"
                f"{run['differences']:>13}  {run['order']:<10}{run['writes']:>8}  {run['status']:<10}{run['log']}")

if args.expect == "pass":
    good = [run for run in results if clean(run)]
    verdict = "PASS" if len(good) == len(runs) else "FAIL"
    closing = f"lockstep: {verdict}, {len(good)} of {len(runs)} runs pass"
elif args.expect == "order":
    found = [run for run in results if broken(run)]
    verdict = "PASS" if found else "FAIL"
    closing = f"lockstep-order-bad: {len(found)} of {len(runs)} runs end on a broken descriptor order"
else:
    found = [run for run in results if caught(run)]
    other = [run for run in results if not caught(run) and not clean(run)]
    verdict = "PASS" if found and not other else "FAIL"
    closing = (f"lockstep-bad: {len(found)} of {len(runs)} runs end on a reported difference, "
               f"{len(other)} end otherwise")

rows.append("")
for name, run in zip(runs, results):
    if run["first"]:
        rows.append(f"{name}: first difference on {run['first']}")
    rows.extend(f"    {line}" for line in run["shown"][:3])
rows.append(closing)

with open(args.out, "w") as handle:
    handle.write("\n".join(rows) + "\n")
print("\n".join(rows))
sys.exit(0 if verdict == "PASS" else 1)
