#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Each stage's setup slack against the extracted slack
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import statistics
import sys


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def pairs(values, option):
    """NAME=VALUE arguments in the order given."""
    result = {}
    for value in values or []:
        if "=" not in value:
            raise CannotRun(f"{option} {value} is not NAME=VALUE")
        name, text = value.split("=", 1)
        result[name] = text
    return result


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


# ============================================================================
# Slack tables
# ============================================================================

def read_slacks(path):
    """{endpoint: setup slack in ps} from scripts/stage_margins.tcl."""
    slacks, source = {}, None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("# "):
            source = line[2:].split(", ")
            continue
        if not line.strip():
            continue
        match = re.match(r"(-?[\d.]+(?:e[-+]?\d+)?)\s+(\S.*?)\s+(\S+)$", line)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        slacks[plain(match.group(3))] = float(match.group(1))
    if not slacks or not source or len(source) != 3:
        raise CannotRun(f"{path} holds no endpoint or no source line")
    timed[path] = source
    return slacks


timed = {}


def read_signoff(path):
    """{endpoint: setup slack in ps} from sign-off's timing facts of one mode and corner."""
    slacks, ended = {}, False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 6:
            raise CannotRun(f"{path}:{number}: unparsed slack row '{line}'")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed slack '{fields[4]}'")
        end = plain(fields[5])
        slacks[end] = min(slack, slacks.get(end, slack))
    if not ended:
        raise CannotRun(f"{path} is cut off")
    if not slacks:
        raise CannotRun(f"{path} holds no setup slack")
    return slacks


def read_summary(path, stage):
    """The stage's own worst func setup slack (ps) from its summary.txt."""
    text = pathlib.Path(path).read_text()
    for key in (r"setup func_slow \(ps\)", r"worst slack \(ps\)"):
        match = re.search(rf"^{key}\s+(-?[\d.]+)\s*$", text, re.M)
        if match:
            return float(match.group(1))
    raise CannotRun(f"{path} gives no worst setup slack for {stage}")


# ============================================================================
# Comparison
# ============================================================================

def compare(stage, reference, ends):
    found = [end for end in ends if end in stage]
    differences = [stage[end] - reference[end] for end in found]
    return found, differences


def main():
    parser = argparse.ArgumentParser(description="Compare the setup slack that each stage saw with the extracted slack.")
    parser.add_argument("--reference", required=True, help="NAME=SLACK of the extracted timing that picks the endpoints")
    parser.add_argument("--stage", action="append", required=True, help="NAME=SLACK, in flow order")
    parser.add_argument("--summary", action="append", help="NAME=SUMMARY, the stage's own report")
    parser.add_argument("--margin", action="append", help="NAME=PS, the setup margin the stage repairs to")
    parser.add_argument("--estimate", action="append", help="NAME=SLACK of the reference database under an estimate")
    parser.add_argument("--later", action="append", default=[], help="stage after the reference, judged against sign-off alone")
    parser.add_argument("--signoff", default="", help="sign-off's timing facts; empty to leave sign-off out")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    lines, failures = [], []

    def figure(name, value):
        lines.append(f"{name:<36} {value}")

    def rule(title):
        lines.extend(["", "=" * 78, title, "=" * 78, ""])

    try:
        reference_name, reference_path = next(iter(pairs([arguments.reference], "--reference").items()))
        reference = read_slacks(reference_path)
        stages = {name: read_slacks(path) for name, path in pairs(arguments.stage, "--stage").items()}
        estimates = {name: read_slacks(path) for name, path in pairs(arguments.estimate, "--estimate").items()}
        summaries = {name: read_summary(path, name) for name, path in pairs(arguments.summary, "--summary").items()}
        margins = {}
        for name, text in pairs(arguments.margin, "--margin").items():
            try:
                margins[name] = float(text)
            except ValueError:
                raise CannotRun(f"margin of {name} is '{text}', not a number")
        signoff = read_signoff(arguments.signoff) if arguments.signoff else None
    except (CannotRun, OSError) as error:
        print(f"FAIL stage margins cannot run: {error}")
        return 2

    ends = sorted(reference, key=lambda end: reference[end])[:arguments.count]
    if len(ends) < arguments.count:
        failures.append(f"the reference has {len(ends)} endpoints, fewer than {arguments.count}")

    figure("reference", f"{reference_name} ({reference_path})")
    figure("endpoints", f"worst {len(ends)} setup endpoints of func at the slow corner in the reference")
    figure("reference slack of those", f"{reference[ends[0]]:.1f} to {reference[ends[-1]]:.1f} ps")
    if signoff is None:
        figure("sign-off", "not compared (no facts file given)")
    else:
        figure("sign-off", f"{arguments.signoff} (sha256 {digest(arguments.signoff)})")
        figure("sign-off worst setup slack", f"{min(signoff.values()):.1f} ps")
    if arguments.run:
        figure("run", arguments.run)

    rule("Databases timed")
    lines.append(f"{'stage':<20} {'sha256':<12} {'clocks':<18} {'wires':<16} database")
    for name, path in [(reference_name, reference_path)] + list(pairs(arguments.stage, "--stage").items()) \
            + list(pairs(arguments.estimate, "--estimate").items()):
        database, clocks, wires = timed[path]
        wires = wires.replace("wires from ", "")
        lines.append(f"{name:<20} {digest(database):<12} {clocks:<18} "
                     f"{'extraction' if wires.endswith('.spef') else wires:<16} {database}")

    # ========================================================================
    # Re-timing against the stages' own reports
    # ========================================================================

    rule("Re-timed worst slack against each stage's report (ps)")
    lines.append(f"{'stage':<24} {'re-timed':>9} {'report':>9}")
    for name, slacks in [(reference_name, reference)] + list(stages.items()):
        retimed = min(slacks.values())
        report = summaries.get(name)
        lines.append(f"{name:<24} {retimed:>9.1f} {report if report is not None else 'none':>9}")
        if report is None:
            failures.append(f"no report of {name} to check its re-timing against")
        # The routing stage reports its slack from the session that routed,
        # and the saved database times up to 0.5 ps away from it (0.2 ps here,
        # 0.5 ps in R07). A larger step means a session set up differently.
        elif abs(retimed - report) > 0.5:
            failures.append(f"{name} re-timed to {retimed:.1f} ps, its report says {report:.1f} ps")

    # ========================================================================
    # Differences
    # ========================================================================

    def table(title, against, against_name, rows, judged):
        rule(title)
        lines.append(f"{'stage':<24} {'ends':>5} {'mean':>7} {'sd':>6} {'optimism':>9} {'pessimism':>10} "
                     f"{'margin':>7} {'verdict':>8}")
        for name, slacks in rows:
            found, differences = compare(slacks, against, ends)
            missing = len(ends) - len(found)
            if missing:
                failures.append(f"{missing} of the {len(ends)} endpoints are missing from {name}")
            if not differences:
                lines.append(f"{name:<24} {0:>5} {'':>7}")
                continue
            worst = max(differences)
            best = min(differences)
            margin = margins.get(name) if name in judged else None
            if margin is None:
                verdict = "--"
            elif worst <= margin:
                verdict = "covered"
            else:
                verdict = "short"
                failures.append(f"{name} is {worst:.1f} ps optimistic against {against_name}, "
                                f"beyond its {margin:g} ps setup margin")
            lines.append(f"{name:<24} {len(found):>5} {statistics.fmean(differences):>+7.1f} "
                         f"{statistics.pstdev(differences):>6.1f} {worst:>+9.1f} {best:>+10.1f} "
                         f"{'--' if margin is None else format(margin, 'g'):>7} {verdict:>8}")
        lines.append("")
        lines.append(f"Each figure is the stage's slack less that of {against_name}, in ps, over the endpoints;")
        lines.append("optimism is the largest and pessimism the smallest. A stage whose repair keeps a")
        lines.append("setup margin is covered when its optimism is within that margin.")

    earlier = {name for name in stages if name not in arguments.later}
    table(f"Stages against {reference_name}", reference, reference_name, list(stages.items()), earlier)
    if estimates:
        table(f"The {reference_name} database under each estimate, against its extraction",
              reference, reference_name, list(estimates.items()), set())
    if signoff is not None:
        missing = [end for end in ends if end not in signoff]
        if missing:
            failures.append(f"{len(missing)} of the {len(ends)} endpoints are not in sign-off's facts, first {missing[0]}")
        rows = [(reference_name, reference)] + list(stages.items())
        table("Stages against sign-off", signoff, "sign-off", rows, set(stages))

    # ========================================================================
    # Verdict
    # ========================================================================

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = [reference_name] + list(stages) + list(estimates) + (["sign-off"] if signoff is not None else [])
    tables = [reference] + list(stages.values()) + list(estimates.values()) + ([signoff] if signoff is not None else [])
    with open(out / "stage_margins.csv", "w") as table_file:
        table_file.write("endpoint," + ",".join(columns) + "\n")
        for end in ends:
            table_file.write(end + "," + ",".join(f"{slacks[end]:.3f}" if end in slacks else "" for slacks in tables) + "\n")
    with open(out / "stage_margins.txt", "w") as report:
        for line in lines + [f"FAIL {failure}" for failure in failures] + ([] if failures else ["PASS stage margins"]):
            report.write(line + "\n")
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
