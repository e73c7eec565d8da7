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
parser.add_argument("--expect", choices=["pass", "difference", "order", "status", "status-difference"],
                    default="pass")
parser.add_argument("--planted", default="", help="port of the first difference that a bad case plants")
args = parser.parse_args()

VERDICT = re.compile(r"^lockstep: (PASS|FAIL) after (\d+) cycles, (\d+) differences(, first on (\S+) in cycle (\d+))?$")
DIFFERENCE = re.compile(r"^lockstep: cycle \d+, ")
ORDER = re.compile(r"^lockstep: descriptor order (PASS|FAIL), (\d+) words written, (\d+) read, (\d+) broken$")
CHANGE = re.compile(r"^lockstep: status change in cycle (\d+), subchannel (\d+), client (\d+), tag (\d+), "
                    r"page (\d+), entry (\d+), acknowledged in cycle (\d+): release 1\.0 (\d+), current (\d+)$")
CHANGES = re.compile(r"^lockstep: status changes (\d+), kept (\d+), dropped by reset (\d+), pending (\d+)$")
STATUS_NAMES = {0: "OK", 1: "LENGTH_ERROR", 2: "BAD_OPCODE", 3: "WEIGHT_REFUSED", 4: "RETRY", 5: "POISONED",
                6: "CTRL_ERROR"}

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
           "cycles": "-", "differences": "-", "shown": [], "first": "", "first_port": "", "order": "none",
           "writes": "-", "changes": [], "counts": None, "unparsed": 0}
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
                run["first_port"] = match.group(5)
    run["shown"] = [line for line in lines if DIFFERENCE.match(line)]
    orders = [ORDER.match(line.strip()) for line in lines if line.startswith("lockstep: descriptor order")]
    if len(orders) == 1 and orders[0]:
        run["order"] = orders[0].group(1)
        run["writes"] = orders[0].group(2)
    elif orders:
        run["order"] = "unparsed"

    for line in lines:
        if line.startswith("lockstep: status change in"):
            match = CHANGE.match(line.strip())
            if match:
                run["changes"].append([int(value) for value in match.groups()])
            else:
                run["unparsed"] += 1
    counts = [line for line in lines if line.startswith("lockstep: status changes")]
    if len(counts) == 1 and CHANGES.match(counts[0].strip()):
        run["counts"] = [int(value) for value in CHANGES.match(counts[0].strip()).groups()]
    elif counts:
        run["unparsed"] += len(counts)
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


# Under a functional ECO, every difference must be an allowed status change,
# each listed, with none kept at release 1.0's status and none still waiting
# for its completion when the run ends.
def changed_only(run):
    return (clean(run) and run["counts"] is not None and run["unparsed"] == 0
            and run["counts"][0] == len(run["changes"]) and run["counts"][1] == 0 and run["counts"][3] == 0
            and all(change[7] == 1 and change[8] == 6 for change in run["changes"]))


# A fault planted in the patched copy drives the ports, so the bench may fail
# too. The lockstep must fail with its differences shown, first on the
# planted port.
def caught_current(run):
    return (run["status"].startswith("exit ") and run["status"] != "exit 0" and run["lockstep"] == "FAIL"
            and run["differences"] not in ("-", "0") and bool(run["shown"])
            and (not args.planted or run["first_port"] == args.planted))


results = [read_run(index) for index in range(len(runs))]

# ============================================================================
# Summary
# ============================================================================

width = max(len(run) for run in runs) + 2
status_modes = args.expect in ("status", "status-difference")
rows = [args.title, "",
        f"{'run':<{width}}{'bench':<8}{'lockstep':<10}{'cycles':>8}{'differences':>13}"
        + (f"{'changed':>9}{'kept':>6}{'pending':>9}" if status_modes else "")
        + f"  {'order':<10}{'writes':>8}  {'end':<10}log"]
for name, run in zip(runs, results):
    counts = [str(value) for value in run["counts"]] if run["counts"] else ["-"] * 4
    rows.append(f"{name:<{width}}{run['bench']:<8}{run['lockstep']:<10}{run['cycles']:>8}{run['differences']:>13}"
                + (f"{counts[0]:>9}{counts[1]:>6}{counts[3]:>9}" if status_modes else "")
                + f"  {run['order']:<10}{run['writes']:>8}  {run['status']:<10}{run['log']}")

if args.expect == "pass":
    good = [run for run in results if clean(run)]
    verdict = "PASS" if len(good) == len(runs) else "FAIL"
    closing = f"lockstep: {verdict}, {len(good)} of {len(runs)} runs pass"
elif args.expect == "status":
    good = [run for run in results if changed_only(run)]
    total = sum(len(run["changes"]) for run in results)
    verdict = "PASS" if len(good) == len(runs) and total > 0 else "FAIL"
    closing = (f"lockstep: {verdict}, {len(good)} of {len(runs)} runs differ only in the allowed status, "
               f"{total} completion{'' if total == 1 else 's'} changed")
elif args.expect == "status-difference":
    found = [run for run in results if caught_current(run)]
    other = [run for run in results if not caught_current(run) and not changed_only(run)]
    verdict = "PASS" if found and not other else "FAIL"
    closing = (f"lockstep, planted fault: {len(found)} of {len(runs)} runs end on a reported difference"
               f"{' first on ' + args.planted if args.planted else ''}, {len(other)} end otherwise")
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
if status_modes:
    listed = [(name, change) for name, run in zip(runs, results) for change in run["changes"]]
    rows.append(f"Completions whose status changed: {len(listed)}")
    if listed:
        rows.append(f"{'run':<{width}}{'cycle':>8}{'subchannel':>12}{'client':>8}{'tag':>7}{'page':>11}"
                    f"{'entry':>7}{'ack cycle':>11}  {'release 1.0':<18}current")
        for name, change in listed:
            cycle, subchannel, client, tag, page, entry, acknowledged, before, after = change
            rows.append(f"{name:<{width}}{cycle:>8}{subchannel:>12}{client:>8}{tag:>7}{page:>11}{entry:>7}"
                        f"{acknowledged:>11}  {STATUS_NAMES.get(before, '?') + f' ({before})':<18}"
                        f"{STATUS_NAMES.get(after, '?')} ({after})")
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
