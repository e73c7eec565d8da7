#!/usr/bin/env python3
# ============================================================================
# stage_margins.py
# Each stage's setup and hold slack against extraction
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import statistics
import sys
import textwrap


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
    """{endpoint: slack in ps} from scripts/stage_margins.tcl, setup or hold."""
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


def read_signoff(path, delay="max"):
    """{endpoint: setup (max) or hold (min) slack in ps} from sign-off's timing facts of one mode and corner."""
    slacks, ended = {}, False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != delay:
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
        raise CannotRun(f"{path} holds no {'setup' if delay == 'max' else 'hold'} slack")
    return slacks


def read_summary(path, stage):
    """The stage's own worst func setup slack (ps) from its summary.txt."""
    text = pathlib.Path(path).read_text()
    for key in (r"setup func_slow \(ps\)", r"worst slack \(ps\)"):
        match = re.search(rf"^{key}\s+(-?[\d.]+)\s*$", text, re.M)
        if match:
            return float(match.group(1))
    raise CannotRun(f"{path} gives no worst setup slack for {stage}")


def read_summary_hold(path, stage):
    """The stage's own worst hold slack (ps) of both modes at the fast corner."""
    text = pathlib.Path(path).read_text()
    worst = []
    for scene in ("func_fast", "scan_shift_fast"):
        match = re.search(rf"^hold {scene} \(ps\)\s+(-?[\d.]+)\s*$", text, re.M)
        if not match:
            raise CannotRun(f"{path} gives no hold slack of {scene} for {stage}")
        worst.append(float(match.group(1)))
    return min(worst)


# ============================================================================
# Comparison
# ============================================================================

def compare(stage, reference, ends):
    found = [end for end in ends if end in stage]
    differences = [stage[end] - reference[end] for end in found]
    return found, differences


def main():
    parser = argparse.ArgumentParser(description="Compare the setup and hold slack that each stage saw with the extracted slack.")
    parser.add_argument("--reference", help="NAME=SLACK of the extracted timing that picks the setup endpoints")
    parser.add_argument("--stage", action="append", default=[], help="NAME=SLACK, in flow order")
    parser.add_argument("--summary", action="append", help="NAME=SUMMARY, the stage's own report")
    parser.add_argument("--margin", action="append", help="NAME=PS, the setup margin the stage repairs to")
    parser.add_argument("--estimate", action="append", help="NAME=SLACK of the reference database under an estimate")
    parser.add_argument("--later", action="append", default=[], help="stage after the reference, judged against sign-off alone")
    parser.add_argument("--signoff", default="", help="sign-off's timing facts; empty to leave sign-off out")
    parser.add_argument("--hold-reference", help="NAME=HOLD of the extracted timing that picks the hold endpoints")
    parser.add_argument("--hold-stage", action="append", default=[], help="NAME=HOLD, in flow order")
    parser.add_argument("--hold-estimate", action="append", help="NAME=HOLD of the hold reference database under an estimate")
    parser.add_argument("--hold-margin", action="append", help="NAME=PS, the hold margin the stage repairs to")
    parser.add_argument("--hold-skip", action="append", help="NAME=REASON for a stage whose hold is not measured")
    parser.add_argument("--hold-judged", default="eco", help="the stage judged against sign-off's fast-corner extraction")
    parser.add_argument("--hold-extraction", default="", help="HOLD of the judged stage's database on sign-off's fast-corner SPEF")
    parser.add_argument("--hold-signoff", action="append", default=[], help="sign-off's timing facts at the fast corner, one a mode")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    arguments = parser.parse_args()

    lines, failures, misses = [], [], []

    def figure(name, value):
        lines.append(f"{name:<36} {value}")

    def rule(title):
        lines.extend(["", "=" * 78, title, "=" * 78, ""])

    def numbers(values, option):
        result = {}
        for name, text in pairs(values, option).items():
            try:
                result[name] = float(text)
            except ValueError:
                raise CannotRun(f"{option} of {name} is '{text}', not a number")
        return result

    try:
        setup_given = bool(arguments.reference) or bool(arguments.stage)
        hold_given = bool(arguments.hold_reference) or bool(arguments.hold_stage)
        if not setup_given and not hold_given:
            raise CannotRun("neither setup nor hold slacks are given")
        if setup_given and not (arguments.reference and arguments.stage):
            raise CannotRun("setup needs --reference and --stage together")
        if hold_given and not (arguments.hold_reference and arguments.hold_stage):
            raise CannotRun("hold needs --hold-reference and --hold-stage together")

        reference_name = reference_path = None
        reference, stages, estimates, summaries = {}, {}, {}, {}
        if setup_given:
            reference_name, reference_path = next(iter(pairs([arguments.reference], "--reference").items()))
            reference = read_slacks(reference_path)
            stages = {name: read_slacks(path) for name, path in pairs(arguments.stage, "--stage").items()}
            estimates = {name: read_slacks(path) for name, path in pairs(arguments.estimate, "--estimate").items()}
            summaries = {name: read_summary(path, name) for name, path in pairs(arguments.summary, "--summary").items()}
        margins = numbers(arguments.margin, "margin")
        signoff = read_signoff(arguments.signoff) if setup_given and arguments.signoff else None

        hold_name = hold_path = None
        hold_reference, hold_stages, hold_estimates, hold_summaries = {}, {}, {}, {}
        hold_extraction, hold_signoff = None, None
        hold_margins = numbers(arguments.hold_margin, "hold margin")
        hold_skips = pairs(arguments.hold_skip, "--hold-skip")
        if hold_given:
            hold_name, hold_path = next(iter(pairs([arguments.hold_reference], "--hold-reference").items()))
            hold_reference = read_slacks(hold_path)
            hold_stages = {name: read_slacks(path) for name, path in pairs(arguments.hold_stage, "--hold-stage").items()}
            hold_estimates = {name: read_slacks(path)
                              for name, path in pairs(arguments.hold_estimate, "--hold-estimate").items()}
            for name, path in pairs(arguments.summary, "--summary").items():
                if name == hold_name or name in hold_stages:
                    hold_summaries[name] = read_summary_hold(path, name)
            if arguments.hold_extraction:
                hold_extraction = read_slacks(arguments.hold_extraction)
            # Sign-off times each mode on its own, so an endpoint keeps its
            # worse slack of the two, as in the flow's sessions.
            if arguments.hold_signoff:
                hold_signoff = {}
            for path in arguments.hold_signoff:
                for end, slack in read_signoff(path, "min").items():
                    hold_signoff[end] = min(slack, hold_signoff.get(end, slack))
    except (CannotRun, OSError) as error:
        print(f"FAIL stage margins cannot run: {error}")
        return 2

    judged = arguments.hold_judged
    ends = sorted(reference, key=lambda end: reference[end])[:arguments.count]
    if setup_given:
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
    else:
        figure("setup", "not compared (no setup slacks given)")
    if hold_given:
        figure("hold reference", f"{hold_name} ({hold_path})")
        if hold_extraction is None:
            figure("hold sign-off extraction", "not given")
        else:
            spef = timed[arguments.hold_extraction][2].replace("wires from ", "")
            figure("hold sign-off extraction", f"{spef} (sha256 {digest(spef)}) on {judged}")
        for path in arguments.hold_signoff:
            figure("hold sign-off facts", f"{path} (sha256 {digest(path)})")
    else:
        figure("hold", "not compared (no hold slacks given)")
    if arguments.run:
        figure("run", arguments.run)

    rule("Databases timed")
    lines.append(f"{'stage':<20} {'sha256':<12} {'clocks':<18} {'wires':<16} database")
    sessions = []
    if setup_given:
        sessions += [(reference_name, reference_path)] + list(pairs(arguments.stage, "--stage").items()) \
            + list(pairs(arguments.estimate, "--estimate").items())
    if hold_given:
        sessions += [(hold_name, hold_path)] + list(pairs(arguments.hold_stage, "--hold-stage").items()) \
            + list(pairs(arguments.hold_estimate, "--hold-estimate").items())
        if hold_extraction is not None:
            sessions.append(("signoff_ff", arguments.hold_extraction))
    listed = set()
    for name, path in sessions:
        database, clocks, wires = timed[path]
        wires = wires.replace("wires from ", "")
        if (name, database, wires) in listed:
            continue
        listed.add((name, database, wires))
        lines.append(f"{name:<20} {digest(database):<12} {clocks:<18} "
                     f"{'extraction' if wires.endswith('.spef') else wires:<16} {database}")

    # ========================================================================
    # Re-timing against the stages' own reports
    # ========================================================================

    def retiming(title, rows, reports):
        rule(title)
        lines.append(f"{'stage':<24} {'re-timed':>9} {'report':>9}")
        for name, slacks in rows:
            retimed = min(slacks.values())
            report = reports.get(name)
            lines.append(f"{name:<24} {retimed:>9.1f} {report if report is not None else 'none':>9}")
            if report is None:
                failures.append(f"no report of {name} to check its re-timing against")
            # Each stage's report times the database that the stage saved, so
            # a fresh session must give the same slack, to the report's 0.1 ps
            # rounding. A larger step means a session set up differently, or a
            # report of something that the database does not keep.
            elif abs(retimed - report) > 0.1:
                failures.append(f"{name} re-timed to {retimed:.1f} ps, its report says {report:.1f} ps")

    if setup_given:
        retiming("Re-timed worst slack against each stage's report (ps)",
                 [(reference_name, reference)] + list(stages.items()), summaries)

    # ========================================================================
    # Differences
    # ========================================================================

    def table(title, against, against_name, rows, judged, picked=None, limits=None, check="setup", intro=()):
        picked = ends if picked is None else picked
        limits = margins if limits is None else limits
        rule(title)
        if intro:
            lines.extend(list(intro) + [""])
        lines.append(f"{'stage':<24} {'ends':>5} {'mean':>7} {'sd':>6} {'optimism':>9} {'pessimism':>10} "
                     f"{'margin':>7} {'verdict':>8}")
        for name, slacks in rows:
            found, differences = compare(slacks, against, picked)
            missing = len(picked) - len(found)
            if missing:
                failures.append(f"{missing} of the {len(picked)} {check} endpoints are missing from {name}")
            if not differences:
                lines.append(f"{name:<24} {0:>5} {'':>7}")
                continue
            worst = max(differences)
            best = min(differences)
            margin = limits.get(name) if check == "hold" or name in judged else None
            if margin is None or name not in judged:
                verdict = "--"
            elif worst <= margin:
                verdict = "covered"
            else:
                verdict = "short"
                misses.append(f"{name} is {worst:.1f} ps optimistic {'in hold ' if check == 'hold' else ''}"
                              f"against {against_name}, beyond its {margin:g} ps {check} margin")
                failures.append(misses[-1])
            lines.append(f"{name:<24} {len(found):>5} {statistics.fmean(differences):>+7.1f} "
                         f"{statistics.pstdev(differences):>6.1f} {worst:>+9.1f} {best:>+10.1f} "
                         f"{'--' if margin is None else format(margin, 'g'):>7} {verdict:>8}")
        lines.append("")
        if check == "setup":
            lines.append(f"Each figure is the stage's slack less that of {against_name}, in ps, over the endpoints;")
            lines.append("optimism is the largest and pessimism the smallest. A stage whose repair keeps a")
            lines.append("setup margin is covered when its optimism is within that margin.")
        else:
            note = (f"Each figure is the stage's hold slack less that of {against_name}, in ps, over the "
                    "endpoints. Optimism is the largest and pessimism the smallest.")
            if judged:
                note += (f" {', '.join(sorted(judged))} is covered when its optimism is within its hold margin. "
                         "The other rows are measured, not judged.")
            lines.extend(textwrap.wrap(note, 84))

    if setup_given:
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
    # Hold
    # ========================================================================

    def worst_of(slacks):
        return sorted(slacks, key=lambda end: slacks[end])[:arguments.count]

    if hold_given:
        rule("Margins that the stages' repairs keep (ps)")
        lines.append(f"{'stage':<24} {'setup':>7} {'hold':>7}  hold figures")
        for name in list(dict.fromkeys(list(stages) + list(hold_stages))):
            setup_margin = format(margins[name], "g") if name in margins else "--"
            hold_margin = format(hold_margins[name], "g") if name in hold_margins else "--"
            if name in hold_stages and name == judged:
                state = "judged against sign-off's fast-corner extraction"
            elif name in hold_stages:
                state = "measured, not judged"
            elif name in hold_skips:
                state = f"not measured: {hold_skips[name]}"
            else:
                state = "missing"
                failures.append(f"no hold figures of {name} and no reason given for their absence")
            lines.append(f"{name:<24} {setup_margin:>7} {hold_margin:>7}  {state}")
        lines.append("")
        lines.extend(textwrap.wrap(f"Only the hold margin of {judged} is judged. Every earlier stage's hold is "
                                   "repaired again by a later stage, so its figures are measured and listed, "
                                   "not judged.", 84))

        retiming("Re-timed worst hold slack against each stage's report (ps)",
                 [(hold_name, hold_reference)] + list(hold_stages.items()), hold_summaries)

        hold_ends = worst_of(hold_reference)
        if len(hold_ends) < arguments.count:
            failures.append(f"the hold reference has {len(hold_ends)} endpoints, fewer than {arguments.count}")
        intro = [f"Endpoints: the worst {len(hold_ends)} hold endpoints of {hold_name}, both modes at the fast",
                 f"corner, with {hold_reference[hold_ends[0]]:.1f} to {hold_reference[hold_ends[-1]]:.1f} ps of hold slack."]
        table(f"Hold: stages against {hold_name}", hold_reference, hold_name, list(hold_stages.items()),
              set(), hold_ends, hold_margins, "hold", intro)
        if hold_estimates:
            table(f"Hold: the {hold_name} database under each estimate, against its extraction",
                  hold_reference, hold_name, list(hold_estimates.items()), set(), hold_ends, hold_margins, "hold", intro)

        if judged not in hold_stages:
            failures.append(f"no hold slacks of {judged}, the stage whose hold margin is judged")
        elif judged not in hold_margins:
            failures.append(f"no hold margin of {judged} to judge")
        if hold_extraction is None:
            failures.append(f"the hold margin of {judged} is not judged: no timing on sign-off's fast-corner extraction")
            signoff_ends = []
        else:
            signoff_ends = worst_of(hold_extraction)
            if len(signoff_ends) < arguments.count:
                failures.append(f"sign-off's fast-corner extraction has {len(signoff_ends)} hold endpoints, "
                                f"fewer than {arguments.count}")
            rows = [(hold_name, hold_reference)] + list(hold_stages.items())
            if hold_signoff is not None:
                rows.append(("sign-off reports", hold_signoff))
            intro = [f"Endpoints: the worst {len(signoff_ends)} hold endpoints of the {judged} database timed on",
                     f"sign-off's fast-corner SPEF, both modes, with {hold_extraction[signoff_ends[0]]:.1f} to "
                     f"{hold_extraction[signoff_ends[-1]]:.1f} ps of hold slack."]
            table("Hold: stages against sign-off's fast-corner extraction", hold_extraction,
                  "sign-off's fast-corner extraction", rows, {judged}, signoff_ends, hold_margins, "hold", intro)

    # ========================================================================
    # Verdict
    # ========================================================================

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if setup_given:
        columns = [reference_name] + list(stages) + list(estimates) + (["sign-off"] if signoff is not None else [])
        tables = [reference] + list(stages.values()) + list(estimates.values()) + ([signoff] if signoff is not None else [])
        with open(out / "stage_margins.csv", "w") as table_file:
            table_file.write("endpoint," + ",".join(columns) + "\n")
            for end in ends:
                table_file.write(end + "," + ",".join(f"{slacks[end]:.3f}" if end in slacks else "" for slacks in tables) + "\n")
    if hold_given:
        columns = [hold_name] + list(hold_stages) + list(hold_estimates)
        tables = [hold_reference] + list(hold_stages.values()) + list(hold_estimates.values())
        if hold_extraction is not None:
            columns.append("signoff_ff")
            tables.append(hold_extraction)
        if hold_signoff is not None:
            columns.append("sign-off")
            tables.append(hold_signoff)
        with open(out / "stage_margins_hold.csv", "w") as table_file:
            table_file.write("endpoint," + ",".join(columns) + "\n")
            for end in dict.fromkeys(hold_ends + signoff_ends):
                table_file.write(end + "," + ",".join(f"{slacks[end]:.3f}" if end in slacks else "" for slacks in tables) + "\n")
    with open(out / "stage_margins.txt", "w") as report:
        for line in lines + [f"FAIL {failure}" for failure in failures] + ([] if failures else ["PASS stage margins"]):
            report.write(line + "\n")
            print(line)

    # Misses are printed last, and only when nothing else failed, so that
    # the own checks can tell a measured miss from a check that broke.
    if failures and len(failures) == len(misses):
        for miss in misses:
            print(f"MISS stage margins: {miss}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
