#!/usr/bin/env python3
# ============================================================================
# repair_classes.py
# Repair cells by stage, check, scene and path class
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tools"))
from layout_log import PATTERNS as LOG  # noqa: E402

STAGES = ["floorplan", "place", "cts", "route", "final", "eco"]
STAGE_TITLES = {"place": "placement", "cts": "clock tree", "route": "routing", "final": "final", "eco": "ECO"}
SCENES = ["func_slow", "func_fast", "scan_shift_slow", "scan_shift_fast"]

# Cells that layout adds, by the names that the stages give them. Tie cells
# are known by their Liberty function instead, since repair names them after
# their load.
REPAIR_KINDS = [
    ("setup", re.compile(r"^rebuffer\d+$")),
    ("remapping", re.compile(r"^remap\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("electrical", re.compile(r"^load_slew\d+$")),
]
OTHER_KINDS = [
    ("clock tree", re.compile(r"^clkbuf_")),
    ("scan_en tree", re.compile(r"^scan_en_tree_\d+_\d+_buffer$")),
    ("scan port buffers", re.compile(r"^scan_(in|out)_buffer_\d+$")),
    ("output port drivers", re.compile(r"^port_driver_")),
    ("input port buffers", re.compile(r"^port_buffer_")),
]
# Spare cells are neither repairs nor ties, although their groups hold tie
# cells, so they are named before the tie masters are looked at.
SPARE_KIND = ("spare cells", re.compile(r"^spare_\d+_[a-z0-9]+$"))
CHECKS = ["setup", "remapping", "hold", "electrical", "ties"]
CLASSES = ["clock/tree", "macro paths", "port inputs", "port outputs", "scan-shift links",
           "register to register", "constants"]

SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
SCENE_TIE_PS = 0.05
ENDPOINT_LIMIT = 512
NET_LIMIT = 20000


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ============================================================================
# Stage dumps
# ============================================================================

def read_cells(path):
    """({instance: master}, physical masters) of one stage."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    cells, physical = {}, set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "M" and len(fields) == 2:
            physical.add(fields[1])
        elif fields[0] == "I" and len(fields) == 3:
            cells[fields[1]] = fields[2]
        else:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    if not cells:
        raise CannotRun(f"{path} holds no cell")
    return cells, physical


def read_netlist(path):
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    instances, ports = {}, []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "I" and len(fields) == 4:
            current = {"master": fields[2], "role": fields[3], "pins": []}
            instances[fields[1]] = current
        elif fields[0] == "P" and len(fields) == 5 and current is not None:
            current["pins"].append((fields[1], fields[2], fields[3], fields[4] == "1"))
        elif fields[0] == "B" and len(fields) == 4:
            ports.append((fields[1], fields[2], fields[3]))
        else:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    if not instances or not ports:
        raise CannotRun(f"{path} holds no instance or no port")
    return instances, ports


def read_hold(path):
    """{endpoint: {scene: hold slack in ps}}"""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    slacks = collections.defaultdict(dict)
    counts = collections.Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in SCENES:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        try:
            slack = float(fields[1])
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed slack '{fields[1]}'")
        slacks[plain(fields[2])][fields[0]] = slack
        counts[fields[0]] += 1
    missing = [scene for scene in SCENES if not counts[scene]]
    if missing:
        raise CannotRun(f"{path} has no hold endpoint in {', '.join(missing)}")
    return slacks, counts


# ============================================================================
# Stage logs
# ============================================================================

def read_log(path):
    """Counts of inserted cells that the log states, lines that show an
    insertion without a count, and the hold insertions in their order."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    counts = collections.Counter()
    evidence = collections.defaultdict(list)
    pending = collections.Counter()
    kept = None
    steps = []
    search_step = 0
    searches = 0
    for line in path.read_text(errors="replace").splitlines():
        if LOG["setup search"].search(line):
            pending.clear()
            search_step = len(steps)
            searches += 1
        if match := LOG["hold inserted"].search(line):
            counts["hold"] += int(match.group(1))
            pending["hold"] += int(match.group(1))
            steps.append(["hold", int(match.group(1))])
        if match := LOG["setup final"].match(line):
            counts["setup"] += int(match.group(3))
            pending["setup"] = int(match.group(3))
        if LOG["taken back"].search(line):
            for kind, count in pending.items():
                counts[kind] -= count
            evidence["taken back"].append(line.strip())
            pending.clear()
            for step in steps[search_step:]:
                if step[0] == "hold":
                    step[1] = 0
        # A near-miss pass that printed its own search has been counted
        # with it. One that printed none left its cells out of the counts.
        if LOG["near miss"].search(line) and searches < 2:
            steps.append(["near miss", line.strip()])
        if LOG["command end"].search(line):
            searches = 0
        if match := LOG["buffers removed"].search(line):
            counts["buffers removed"] += int(match.group(1))
        if match := LOG["buffers"].search(line):
            counts["electrical"] += int(match.group(1))
        if match := LOG["ties"].search(line):
            counts["ties"] += int(match.group(1))
        if match := LOG["tree buffers"].search(line):
            counts["clock tree"] += int(match.group(1))
        if re.match(r"clock: \S+ by clkbuf_macro_\d+ ", line):
            counts["clock tree"] += 1
        if match := re.match(r"scan stitch: scan_en level \d+ has (\d+) buffers", line):
            counts["scan_en tree"] += int(match.group(1))
        if match := re.match(r"spares: (\d+) groups of (\d+) cells", line):
            counts["spare cells"] += int(match.group(1)) * int(match.group(2))
        if re.match(r"scan stitch: \d+ chains", line):
            evidence["scan port buffers"].append(line.strip())
        if match := LOG["placement pass"].search(line):
            kept = match.group(1) if match.group(2) == "false" else None
            if kept:
                evidence["setup"].append(line.strip())
        if (match := LOG["placement slack"].search(line)) and kept:
            evidence["placement slack"].append(f"iteration {kept} {float(match.group(1)) * 1e12:+.1f} ps")
        if match := LOG["rebuilt cones"].search(line):
            counts["cones rebuilt"] += int(match.group(1))
        if LOG["rebuilt cones"].search(line):
            evidence["remapping"].append(line.strip())
        if match := re.match(r"port drivers: \d+ resized, (\d+) buffered, \d+ kept", line):
            counts["output port drivers"] += int(match.group(1))
        if match := re.match(r"port drivers: (\d+) inputs buffered", line):
            counts["input port buffers"] += int(match.group(1))
        if re.match(r"scan reorder: \d+ buffers without load removed", line):
            evidence["removed"].append(line.strip())
    return counts, evidence, steps


def stage_logs(folder, stage):
    """read_log over a stage's log and those of its earlier rounds, which a
    stage of several rounds keeps in round<N> folders, summed."""
    counts = collections.Counter()
    evidence = collections.defaultdict(list)
    steps = []
    rounds = sorted(folder.glob(f"round*/{stage}.log"), key=lambda path: int(path.parent.name[5:]))
    for path in rounds + [folder / f"{stage}.log"]:
        more_counts, more_evidence, more_steps = read_log(path)
        counts.update(more_counts)
        for kind, lines in more_evidence.items():
            evidence[kind].extend(lines)
        steps += more_steps
    return counts, evidence, steps


def cell_number(name):
    return int(re.search(r"(\d+)$", name).group(1))


def near_miss_cells(hold_names, steps, setup_numbers):
    """Hold cells of one stage that a near-miss pass put in without a count
    in the log, or None and the reason that none can be given to it.

    Repair numbers the cells that it adds in the order it adds them. The
    counted hold steps before the pass take the lowest numbers and those
    after it the highest, and the pass's own cells lie between. They must
    follow a setup cell that the pass added after the counted steps before
    it, and they must run on without a gap into the cells of the next
    counted step, since nothing else adds cells between the two."""
    passes = [index for index, step in enumerate(steps) if step[0] == "near miss"]
    if len(passes) != 1:
        return None, f"{len(passes)} near-miss passes without counts in the log"
    at = passes[0]
    cells = sorted(hold_names, key=cell_number)
    before = sum(step[1] for step in steps[:at] if step[0] == "hold")
    after = [step[1] for step in steps[at + 1:] if step[0] == "hold" and step[1]]
    extra = len(cells) - before - sum(after)
    if extra <= 0:
        return None, "no hold cell left over for the near-miss pass"
    ours = cells[before:before + extra]
    floor = cell_number(cells[before - 1]) if before else -1
    if not any(floor < number < cell_number(ours[0]) for number in setup_numbers):
        since = f"after {cells[before - 1]}" if before else "at all"
        return None, f"no setup cell numbered before {ours[0]} {since}"
    run = [cell_number(name) for name in cells[before:before + extra + (after[0] if after else 0)]]
    if run != list(range(run[0], run[0] + len(run))):
        return None, f"hold cells {ours[0]} to {cells[before + len(run) - 1]} are not numbered in one run"
    return ours, ""


def near_miss_setup_cells(setup_names, counted, hold_names, steps):
    """Setup cells of one stage beyond the log's count that a near-miss pass
    put in, or None and the reason that they cannot be given to it.

    The pass runs after the counted setup repair and before the next counted
    hold step, so its cells are the highest numbered setup cells, and every
    one of them is numbered below the cells of the hold steps after it."""
    passes = [index for index, step in enumerate(steps) if step[0] == "near miss"]
    if len(passes) != 1:
        return None, f"{len(passes)} near-miss passes without counts in the log"
    cells = sorted(setup_names, key=cell_number)
    extra = len(cells) - counted
    if extra <= 0:
        return None, "no setup cell left over for the near-miss pass"
    ours = cells[len(cells) - extra:]
    after = sum(step[1] for step in steps[passes[0] + 1:] if step[0] == "hold")
    later_holds = sorted(hold_names, key=cell_number)[len(hold_names) - after:] if after else []
    if later_holds and cell_number(ours[-1]) > cell_number(later_holds[0]):
        return None, f"setup cell {ours[-1]} is numbered after {later_holds[0]}, a hold cell counted after the pass"
    return ours, ""


# ============================================================================
# Kinds
# ============================================================================

def cell_kind(name, master, tie_masters):
    for kind, pattern in REPAIR_KINDS:
        if pattern.match(name):
            return kind
    if SPARE_KIND[1].match(name):
        return SPARE_KIND[0]
    if master in tie_masters:
        return "ties"
    for kind, pattern in OTHER_KINDS:
        if pattern.match(name):
            return kind
    return None


# ============================================================================
# Netlist walk
# ============================================================================

class Netlist:
    def __init__(self, instances, ports):
        self.instances = instances
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, direction, net in ports:
            if direction == "INPUT":
                self.drivers[net].append(("port", name, None))
            elif direction == "OUTPUT":
                self.loads[net].append(("port", name, None))
        for name, inst in instances.items():
            for pin, direction, net, clock in inst["pins"]:
                if direction == "OUTPUT":
                    self.drivers[net].append(("inst", name, pin))
                elif direction == "INPUT":
                    self.loads[net].append(("inst", name, pin))

    def end_kind(self, name, pin, clock):
        role = self.instances[name]["role"]
        if clock:
            return "clock pin"
        if role == "macro":
            return "macro"
        if role == "register":
            if pin == SCAN_IN_PIN:
                return "scan input"
            return "scan enable" if pin == SCAN_ENABLE_PIN else "register"
        if role == "gate":
            return "scan enable" if pin == SCAN_ENABLE_PIN else "register"
        return None

    def clock_flags(self):
        return {(name, pin) for name, inst in self.instances.items()
                for pin, direction, net, clock in inst["pins"] if clock}

    def walk(self):
        """End kinds reached from each net, and start kinds reaching it."""
        clock_pins = self.clock_flags()
        through = {name for name, inst in self.instances.items() if inst["role"] in ("cell", "unknown")}
        ends, starts = {}, {}
        cycles = []

        def ends_of(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in ends and not expanded:
                    continue
                if not expanded:
                    ends[current] = None
                    stack.append((current, True))
                    for kind, name, pin in self.loads[current]:
                        if kind == "inst" and name in through:
                            for out_pin, direction, out_net, clock in self.instances[name]["pins"]:
                                if direction != "OUTPUT":
                                    continue
                                if out_net not in ends:
                                    stack.append((out_net, False))
                                elif ends[out_net] is None:
                                    cycles.append(out_net)
                    continue
                found = set()
                for kind, name, pin in self.loads[current]:
                    if kind == "port":
                        found.add("port output")
                    elif name in through:
                        for out_pin, direction, out_net, clock in self.instances[name]["pins"]:
                            if direction == "OUTPUT" and ends.get(out_net):
                                found |= ends[out_net]
                    else:
                        end = self.end_kind(name, pin, (name, pin) in clock_pins)
                        if end:
                            found.add(end)
                ends[current] = frozenset(found)
            return ends[net]

        def starts_of(net):
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                if current in starts and not expanded:
                    continue
                if not expanded:
                    starts[current] = None
                    stack.append((current, True))
                    for kind, name, pin in self.drivers[current]:
                        if kind == "inst" and name in through:
                            for in_pin, direction, in_net, clock in self.instances[name]["pins"]:
                                if direction != "INPUT":
                                    continue
                                if in_net not in starts:
                                    stack.append((in_net, False))
                                elif starts[in_net] is None:
                                    cycles.append(in_net)
                    continue
                found = set()
                for kind, name, pin in self.drivers[current]:
                    if kind == "port":
                        found.add("port input")
                        continue
                    role = self.instances[name]["role"]
                    if name in through:
                        for in_pin, direction, in_net, clock in self.instances[name]["pins"]:
                            if direction == "INPUT" and starts.get(in_net):
                                found |= starts[in_net]
                    elif role == "register":
                        found.add("register")
                    elif role == "gate":
                        found.add("clock")
                    elif role == "macro":
                        found.add("macro")
                    elif role == "tie":
                        found.add("constant")
                starts[current] = frozenset(found)
            return starts[net]

        nets = set(self.drivers) | set(self.loads)
        for net in nets:
            ends_of(net)
        for net in nets:
            starts_of(net)

        # The clock port is the input whose nets reach clock pins.
        clock_ports = set()
        for net, found in ends.items():
            if found and "clock pin" in found:
                for kind, name, pin in self.drivers[net]:
                    if kind == "port":
                        clock_ports.add(name)
        if clock_ports:
            for net, found in starts.items():
                if found and "port input" in found and "clock pin" in (ends.get(net) or ()):
                    starts[net] = found | {"clock"}
        return ends, starts, sorted(set(cycles)), clock_ports

    def endpoints(self, name, limited=True):
        """Endpoint pins and ports reached from the outputs of one cell."""
        through = ("cell", "unknown")
        found, seen, truncated = [], set(), False
        queue = collections.deque(net for pin, direction, net, clock in self.instances[name]["pins"]
                                  if direction == "OUTPUT")
        seen.update(queue)
        while queue:
            net = queue.popleft()
            for kind, load, pin in self.loads[net]:
                if kind == "port":
                    found.append(load)
                    continue
                inst = self.instances[load]
                if inst["role"] not in through:
                    found.append(f"{plain(load)}/{pin}")
                    continue
                for out_pin, direction, out_net, clock in inst["pins"]:
                    if direction == "OUTPUT" and out_net not in seen:
                        seen.add(out_net)
                        queue.append(out_net)
            if limited and (len(found) >= ENDPOINT_LIMIT or len(seen) >= NET_LIMIT):
                truncated = bool(queue)
                break
        return found, truncated


def path_class(starts, ends):
    if not starts or not ends:
        return None
    if "clock" in starts or "clock pin" in ends:
        return "clock/tree"
    if "macro" in starts or "macro" in ends:
        return "macro paths"
    if "port input" in starts:
        return "port inputs"
    if "port output" in ends:
        return "port outputs"
    if starts == {"constant"}:
        return "constants"
    if ends == {"scan input"} and starts == {"register"}:
        return "scan-shift links"
    if starts <= {"register", "constant"} and ends <= {"register", "scan input", "scan enable"}:
        return "register to register"
    return None


def group_of(endpoint):
    """Register or bus of an endpoint, with indices folded."""
    if "/" in endpoint:
        cell, pin = endpoint.rsplit("/", 1)
        cell = re.sub(r"\$_\w+$", "", cell)
        cell = re.sub(r"\[\d+\]", "[*]", cell)
        cell = re.sub(r"\[\*\]$", "", cell)
        pin = re.sub(r"\[\d+\]$", "", pin)
        return f"{cell}/{pin}"
    return re.sub(r"\[\d+\]$", "", endpoint) + " (port)"


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self):
        self.lines = []
        self.verdicts = []

    def line(self, text=""):
        self.lines.append(text)

    def table(self, header, rows, widths):
        def row_text(values):
            cells = []
            for index, (value, width) in enumerate(zip(values, widths)):
                text = str(value)
                cells.append(f"{text:<{width}}" if index == 0 else f"{text:>{width}}")
            return "  " + " ".join(cells).rstrip()
        self.line(row_text(header))
        self.line("  " + "-" * (sum(widths) + len(widths) - 1))
        for values in rows:
            self.line(row_text(values))

    def verdict(self, item, passed, text):
        self.verdicts.append(f"{'PASS' if passed else 'FAIL'}  {item:<22} {text}")


def count_row(title, counter, keys):
    values = [counter.get(key, 0) for key in keys]
    return [title] + values + [sum(values)]


def main():
    parser = argparse.ArgumentParser(description="Classify the repair cells of a layout run.")
    parser.add_argument("--build", required=True, help="folder that holds the stage folders and logs")
    parser.add_argument("--dumps", required=True, help="folder of the stage sessions' files")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--run", default="", help="command and commit that made the report")
    args = parser.parse_args()
    started = time.time()
    report = Report()
    failed_cells = []
    build, dumps = pathlib.Path(args.build), pathlib.Path(args.dumps)

    try:
        stage_cells, physical = {}, set()
        for stage in STAGES:
            stage_cells[stage], masters = read_cells(dumps / f"cells_{stage}.tsv")
            physical |= masters
        instances, ports = read_netlist(dumps / "netlist_eco.tsv")
        hold_slacks, hold_counts = read_hold(dumps / "hold_eco.tsv")
        logs = {stage: stage_logs(build / stage, stage) for stage in STAGES[1:]}
    except CannotRun as error:
        print(f"repair classes: cannot run: {error}", file=sys.stderr)
        return 2

    tie_masters = {inst["master"] for inst in instances.values() if inst["role"] == "tie"}
    synthesized = set(stage_cells["floorplan"])
    final_cells = stage_cells["eco"]

    report.line("Repair cells of the layout")
    report.line()
    report.line(f"  {'stage databases':<28} {build}/{{{','.join(STAGES)}}}/boxfish_mte.odb")
    report.line(f"  {'netlist and hold slacks':<28} ECO database with its extracted SPEF")
    if args.run:
        report.line(f"  {'made by':<28} {args.run}")

    # ========================================================================
    # Cells added and removed by each stage
    # ========================================================================

    added = collections.defaultdict(collections.Counter)
    added_names = collections.defaultdict(lambda: collections.defaultdict(list))
    removed = collections.defaultdict(collections.Counter)
    stage_of = {}
    unknown = []
    for before, stage in zip(STAGES, STAGES[1:]):
        old, new = stage_cells[before], stage_cells[stage]
        for name in new.keys() - old.keys():
            if new[name] in physical:
                continue
            kind = cell_kind(name, new[name], tie_masters)
            if kind is None:
                unknown.append(f"{name} ({new[name]}, {STAGE_TITLES[stage]})")
                kind = "no known kind"
            added[stage][kind] += 1
            added_names[stage][kind].append(name)
            stage_of[name] = stage
        for name in old.keys() - new.keys():
            if old[name] in physical:
                continue
            kind = "synthesized" if name in synthesized else cell_kind(name, old[name], tie_masters)
            removed[stage][kind or "no known kind"] += 1

    repair = {}
    for name, master in final_cells.items():
        if name in synthesized or master in physical:
            continue
        kind = cell_kind(name, master, tie_masters)
        if kind in CHECKS:
            repair[name] = kind

    report.line()
    report.line("1 Repair cells by stage and check")
    report.line()
    report.line("  Stages are found by comparing the instance names of consecutive stage databases.")
    report.line("  Checks follow the names that the repair commands gave the cells in these databases.")
    report.line("  Tie cells are known by their Liberty function. Cells added and later removed count")
    report.line("  in both tables.")
    report.line()
    report.line("  Added")
    widths = [14] + [11] * len(CHECKS) + [9]
    rows = [count_row(STAGE_TITLES[stage], added[stage], CHECKS) for stage in STAGES[1:]]
    total = collections.Counter()
    for stage in STAGES[1:]:
        total.update({key: added[stage][key] for key in CHECKS})
    rows.append(count_row("total", total, CHECKS))
    report.table(["stage"] + CHECKS + ["total"], rows, widths)
    report.line()
    report.line("  Removed")
    removed_keys = CHECKS + ["synthesized"]
    rows = [count_row(STAGE_TITLES[stage], removed[stage], removed_keys) for stage in STAGES[1:]]
    report.table(["stage"] + removed_keys + ["total"], rows, widths[:-1] + [11, 9])
    report.line()
    in_layout = collections.Counter(repair.values())
    report.table(["check", "added", "removed", "in ECO", "net"],
                 [[check, sum(added[s][check] for s in STAGES[1:]), sum(removed[s][check] for s in STAGES[1:]),
                   in_layout[check], sum(added[s][check] - removed[s][check] for s in STAGES[1:])]
                  for check in CHECKS] +
                 [["total", sum(total.values()), sum(removed[s][c] for s in STAGES[1:] for c in CHECKS),
                   len(repair), sum(total.values()) - sum(removed[s][c] for s in STAGES[1:] for c in CHECKS)]],
                 [14, 9, 9, 9, 9])
    mismatched = [check for check in CHECKS
                  if sum(added[s][check] - removed[s][check] for s in STAGES[1:]) != in_layout[check]]
    if unknown:
        report.line()
        report.line(f"  Layout cells of no known kind: {len(unknown)}")
        for text in unknown[:20]:
            report.line(f"    {text}")
        failed_cells += unknown
        report.verdict("cell kinds", False, f"{len(unknown)} added cells of no known kind, first {unknown[0]}")
    else:
        report.verdict("cell kinds", True, f"every added cell has a kind, {len(repair)} repair cells in the ECO layout")
    report.verdict("totals", not mismatched,
                   "added less removed equals the ECO count for every check" if not mismatched
                   else f"added less removed differs from the ECO count for {', '.join(mismatched)}")

    # ========================================================================
    # Stage logs
    # ========================================================================

    report.line()
    report.line("2 Cells added against the stage logs")
    report.line()
    report.line("  A count that the log states must equal the cells added, or exceed it by no more")
    report.line("  than the buffers that the stage's setup repair removed and the cones of logic")
    report.line("  that it rebuilt. Where the log states no")
    report.line("  count, a line that shows the insertion must be there, and the row says so.")
    report.line("  Setup repair's near-miss pass states its counts only in a verbose log. Where a log")
    report.line("  shows the pass without them, the hold cells beyond the counts are given to the pass")
    report.line("  if their numbers place them after the pass's own setup cells and directly before")
    report.line("  the cells of the next counted hold step, and the setup cells beyond the counts if")
    report.line("  they are the stage's last setup cells and numbered before that step's cells.")
    report.line()
    log_rows, log_misses, uncounted, near_misses = [], [], [], []
    kinds = CHECKS + [kind for kind, pattern in OTHER_KINDS] + [SPARE_KIND[0], "no known kind"]
    for stage in STAGES[1:]:
        counts, evidence, steps = logs[stage]
        setup_numbers = [cell_number(name) for kind in ("setup", "remapping") for name in added_names[stage][kind]]
        for kind in kinds:
            in_db = added[stage][kind]
            if kind in counts and kind not in ("buffers removed", "cones rebuilt"):
                if not in_db and not counts[kind]:
                    continue
                # Setup repair may take out buffers that the same stage put in
                # before, or rebuild the cone around one, which no database
                # shows, so the log may count more.
                short = counts[kind] - in_db
                allowed = counts["buffers removed"] + counts["cones rebuilt"]
                ok = short == 0 or 0 < short <= allowed
                result = "PASS" if short == 0 else f"PASS, {short} gone" if ok else "FAIL"
                if kind == "setup" and short < 0 and any(step[0] == "near miss" for step in steps):
                    cells, reason = near_miss_setup_cells(added_names[stage]["setup"], counts[kind],
                                                          added_names[stage]["hold"], steps)
                    ok = cells is not None
                    if ok:
                        result = f"PASS, {len(cells)} near miss"
                        line = next(step[1] for step in steps if step[0] == "near miss")
                        near_misses.append((stage, cells, line, "setup"))
                    else:
                        near_misses.append((stage, [], reason, "setup"))
                if kind == "hold" and short < 0 and any(step[0] == "near miss" for step in steps):
                    cells, reason = near_miss_cells(added_names[stage]["hold"], steps, setup_numbers)
                    ok = cells is not None
                    if ok:
                        result = f"PASS, {len(cells)} near miss"
                        line = next(step[1] for step in steps if step[0] == "near miss")
                        near_misses.append((stage, cells, line, "hold"))
                    else:
                        near_misses.append((stage, [], reason, "hold"))
                log_rows.append([STAGE_TITLES[stage], kind, in_db, counts[kind], result])
            elif in_db:
                ok = bool(evidence.get(kind))
                log_rows.append([STAGE_TITLES[stage], kind, in_db, "no count",
                                 f"{len(evidence[kind])} lines" if ok else "FAIL"])
                if ok:
                    uncounted.append((stage, kind, evidence[kind][0]))
            else:
                continue
            if not ok:
                log_misses.append(f"{STAGE_TITLES[stage]} {kind}")
    report.table(["stage", "kind", "added", "log", "result"], log_rows, [14, 18, 9, 9, 18])
    if uncounted:
        report.line()
        report.line("  Rows without a count rest on these lines, the first of each:")
        for stage, kind, text in uncounted:
            report.line(f"    {STAGE_TITLES[stage]}, {kind}: {text}")
    for stage, cells, text, kind in near_misses:
        if cells:
            masters = ", ".join(f"{name} ({stage_cells[stage][name]})" for name in cells)
            report.line(f"    {STAGE_TITLES[stage]}, {kind} cells of the near-miss pass: {masters}, after: {text}")
        else:
            report.line(f"    {STAGE_TITLES[stage]}, {kind} cells beyond the log's count, not the near-miss pass's: {text}")
    for stage in STAGES[1:]:
        counts, evidence, steps = logs[stage]
        for text in evidence.get("taken back", []):
            report.line(f"    {STAGE_TITLES[stage]}, repair taken back with its hold buffers: {text}")
        for text in evidence.get("removed", []):
            report.line(f"    {STAGE_TITLES[stage]}, removal: {text}")
        if evidence.get("placement slack"):
            report.line(f"    {STAGE_TITLES[stage]}, worst setup slack at the timing-driven iterations that kept their"
                        f" cells: {', '.join(evidence['placement slack'])}")
    report.line()
    report.line("  Removals are not held against the logs, which state no count of them.")
    report.verdict("stage logs", not log_misses,
                   f"{len(log_rows)} stage and kind rows agree, {len(uncounted)} of them without a count"
                   if not log_misses else f"{len(log_misses)} rows differ, first {log_misses[0]}")

    # ========================================================================
    # Path classes
    # ========================================================================

    netlist = Netlist(instances, ports)
    ends, starts, cycles, clock_ports = netlist.walk()
    classes, unclassed = {}, []
    cell_ends = {}
    truncated = []
    for name, kind in sorted(repair.items()):
        inst = instances.get(name)
        if inst is None:
            unclassed.append(f"{name} (not in the netlist)")
            continue
        in_nets = [net for pin, direction, net, clock in inst["pins"] if direction == "INPUT"]
        out_nets = [net for pin, direction, net, clock in inst["pins"] if direction == "OUTPUT"]
        found_starts = set().union(*(starts.get(net) or () for net in in_nets)) if in_nets else set()
        if inst["role"] == "tie":
            found_starts = {"constant"}
        found_ends = set().union(*(ends.get(net) or () for net in out_nets)) if out_nets else set()
        label = path_class(found_starts, found_ends)
        if label is None:
            unclassed.append(f"{name} (starts {sorted(found_starts) or 'none'}, ends {sorted(found_ends) or 'none'})")
            continue
        classes[name] = label
        cell_ends[name], cut = netlist.endpoints(name, limited=kind != "hold")
        if cut:
            truncated.append(name)

    report.line()
    report.line("3 Repair cells by path class and check")
    report.line()
    report.line("  Each cell's starts are traced back and its ends forward through the netlist of the")
    report.line("  ECO database, through combinational cells, to registers, macros and ports. A cell")
    report.line("  takes the first class that fits: clock/tree (on a clock net), macro paths (either")
    report.line("  end at an SRAM macro pin), port inputs, port outputs, constants (tie cells),")
    report.line("  scan-shift links (ending only at scan inputs and starting only at registers), and")
    report.line("  register to register.")
    report.line()
    by_class = collections.defaultdict(collections.Counter)
    for name, label in classes.items():
        by_class[label][repair[name]] += 1
    rows = [count_row(label, by_class[label], CHECKS) for label in CLASSES]
    unclassed_counts = collections.Counter(repair[text.split(" ")[0]] for text in unclassed)
    rows.append(count_row("unclassified", unclassed_counts, CHECKS))
    class_total = collections.Counter(repair.values())
    rows.append(count_row("total", class_total, CHECKS))
    report.table(["path class"] + CHECKS + ["total"], rows, [22] + [11] * len(CHECKS) + [9])
    if cycles:
        report.line()
        report.line(f"  Combinational loops met at {len(cycles)} nets, first {cycles[0]}")
    report.line()
    report.line(f"  clock ports found: {', '.join(sorted(clock_ports)) or 'none'}")
    if unclassed:
        report.line()
        report.line(f"  Repair cells of no path class: {len(unclassed)}")
        for text in unclassed[:20]:
            report.line(f"    {text}")
        failed_cells += unclassed
    report.verdict("path classes", not unclassed and bool(classes),
                   f"all {len(classes)} repair cells in a path class" if not unclassed
                   else f"{len(unclassed)} repair cells of no path class, first {unclassed[0]}")

    # ========================================================================
    # Hold cells by scene
    # ========================================================================

    scene_of, unscened = {}, []
    worst_end = {}
    for name, kind in repair.items():
        if kind != "hold" or name not in cell_ends:
            continue
        least = {}
        for endpoint in cell_ends[name]:
            for scene, slack in hold_slacks.get(endpoint, {}).items():
                if scene not in least or slack < least[scene][0]:
                    least[scene] = (slack, endpoint)
        if not least:
            unscened.append(f"{name} (ends {', '.join(cell_ends[name][:3]) or 'none'})")
            continue
        slack, endpoint = min(least.values())
        scene_of[name] = " = ".join(scene for scene in SCENES
                                    if scene in least and least[scene][0] <= slack + SCENE_TIE_PS)
        worst_end[name] = endpoint

    report.line()
    report.line("4 Hold cells by scene and stage")
    report.line()
    report.line("  Each hold cell is put in the scene where the endpoints that it reaches have their least")
    report.line("  hold slack, timed on the ECO database with its extracted SPEF. That is the scene it most")
    report.line(f"  likely serves, an attribution and not a record of the repair. Scenes within {SCENE_TIE_PS} ps of")
    report.line("  the least are named together. Hold does not depend on the period, and both modes share")
    report.line("  the clock source, uncertainty and derates, so the modes tie wherever both time an endpoint.")
    report.line()
    hold_stages = [stage for stage in STAGES[1:] if any(stage_of.get(n) == stage for n in scene_of)]
    by_scene = collections.defaultdict(collections.Counter)
    for name, label in scene_of.items():
        by_scene[label][stage_of.get(name, "?")] += 1
    order = sorted(by_scene, key=lambda label: -sum(by_scene[label].values()))
    rows = [count_row(label, by_scene[label], hold_stages) for label in order]
    total_scene = collections.Counter()
    for label in order:
        total_scene.update(by_scene[label])
    rows.append(count_row("total", total_scene, hold_stages))
    report.table(["scene of least hold slack"] + [STAGE_TITLES[s] for s in hold_stages] + ["total"], rows,
                 [38] + [11] * len(hold_stages) + [9])
    report.line()
    report.line("  Hold cells by path class and stage")
    report.line()
    by_hold_class = collections.defaultdict(collections.Counter)
    for name, kind in repair.items():
        if kind == "hold" and name in classes:
            by_hold_class[classes[name]][stage_of.get(name, "?")] += 1
    rows = [count_row(label, by_hold_class[label], hold_stages) for label in CLASSES if by_hold_class[label]]
    rows.append(count_row("total", sum(by_hold_class.values(), collections.Counter()), hold_stages))
    report.table(["path class"] + [STAGE_TITLES[s] for s in hold_stages] + ["total"], rows,
                 [38] + [11] * len(hold_stages) + [9])
    report.line()
    report.line("  hold endpoints timed: " + ", ".join(f"{scene} {hold_counts[scene]}" for scene in SCENES))
    hold_total = class_total["hold"]
    if unscened:
        report.line(f"  Hold cells with no timed endpoint: {len(unscened)}")
        for text in unscened[:20]:
            report.line(f"    {text}")
        failed_cells += unscened
    report.line("  Hold cells are traced to every endpoint that they reach.")
    scened_ok = not unscened and len(scene_of) == hold_total
    report.verdict("hold scenes", scened_ok,
                   f"all {len(scene_of)} hold cells put in a scene" if scened_ok
                   else f"{hold_total - len(scene_of)} of {hold_total} hold cells in no scene")

    # ========================================================================
    # Largest groups
    # ========================================================================

    report.line()
    report.line("5 Ten largest groups by the register or bus served")
    report.line()
    report.line("  A hold cell joins the group of the endpoint with its least hold slack, any other cell")
    report.line("  the group that most of its endpoints share. Indices are folded into [*]. Cells other")
    report.line(f"  than hold cells are traced to at most {ENDPOINT_LIMIT} endpoints or {NET_LIMIT} nets, which bears only on")
    report.line(f"  their group ({len(truncated)} cells stopped there).")
    report.line()
    groups = collections.defaultdict(collections.Counter)
    group_classes = collections.defaultdict(collections.Counter)
    for name in classes:
        if name in worst_end:
            key = group_of(worst_end[name])
        else:
            shares = collections.Counter(group_of(end) for end in cell_ends[name])
            if not shares:
                continue
            key = sorted(shares.items(), key=lambda item: (-item[1], item[0]))[0][0]
        groups[key][repair[name]] += 1
        group_classes[key][classes[name]] += 1
    largest = sorted(groups, key=lambda key: (-sum(groups[key].values()), key))[:10]
    rows = []
    for key in largest:
        label = group_classes[key].most_common(1)[0][0]
        rows.append([key] + [groups[key].get(check, 0) for check in CHECKS] + [sum(groups[key].values()), label])
    report.table(["group"] + CHECKS + ["total", "main path class"], rows,
                 [58] + [9] * len(CHECKS) + [7, 22])

    # ========================================================================
    # Verdict
    # ========================================================================

    report.line()
    report.line("Results")
    for text in report.verdicts:
        report.line(text)
    failed = sum(text.startswith("FAIL") for text in report.verdicts)
    report.line()
    report.line(f"FAIL  {failed} of {len(report.verdicts)} items missed" if failed
                else f"PASS  all {len(report.verdicts)} items")
    report.line(f"  run time {time.time() - started:.0f} s")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(report.lines) + "\n")
    if failed_cells:
        (out.parent / "unclassified.txt").write_text("\n".join(failed_cells) + "\n")
    print("\n".join(report.lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
