#!/usr/bin/env python3
# ============================================================================
# unit_sizes_table.py
# Cells and flops by unit against the flat synthesis
# ============================================================================

import argparse
import pathlib
import re
import sys


class CannotRun(Exception):
    pass


# ============================================================================
# Top-level instances and parameters
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def parameter_defaults(text):
    """{name: value} of the integer parameters in a module header."""
    found = {}
    for name, value in re.findall(r"\b(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\b", text):
        found[name] = int(value)
    return found


def module_text(files, module):
    for path in files:
        text = strip_comments(pathlib.Path(path).read_text())
        match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
        if match:
            return match.group(1)
    raise CannotRun(f"no file defines module {module}")


def top_instances(files, top):
    """[(module, instance, {parameter: value})] of the top, values resolved."""
    text = module_text(files, top)
    header = text.split(");", 1)[0]
    top_values = parameter_defaults(header)
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((.*?)\)\s*)?(u_\w+)\s*\(", re.S | re.M)
    instances = []
    for module, overrides, instance in pattern.findall(text):
        values = {}
        for name, value in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", overrides or ""):
            if value.isdigit():
                values[name] = int(value)
            elif value in top_values:
                values[name] = top_values[value]
            else:
                raise CannotRun(f"{instance}: parameter {name} = {value} cannot be resolved")
        instances.append((module, instance, values))
    if not instances:
        raise CannotRun(f"no unit instance found in {top}")
    return instances


def check_parameters(files, top, units):
    """Each unit is synthesized with its own defaults, so these must be what
    the top passes. Returns {module: copies}."""
    failures = []
    copies = {}
    for module, instance, values in top_instances(files, top):
        if module not in units:
            failures.append(f"{instance} is a {module}, which is not among the units")
            continue
        copies[module] = copies.get(module, 0) + 1
        defaults = parameter_defaults(module_text(files, module).split(");", 1)[0])
        for name, value in values.items():
            if name not in defaults:
                failures.append(f"{instance} passes {name} = {value}, which {module} has no default for")
            elif defaults[name] != value:
                failures.append(f"{instance} passes {name} = {value}, and {module} defaults to {defaults[name]}")
    for module in units:
        if module not in copies:
            failures.append(f"{module} is not instantiated in {top}")
    return copies, failures


# ============================================================================
# Synthesis reports
# ============================================================================

def read_results(path):
    """Cells and registers from a synthesis results report. Its other lines
    are free text and are not read."""
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"(cells|registers)\s+(\d+)$", line)
        if match:
            if match.group(1) in figures:
                raise CannotRun(f"{path} gives '{match.group(1)}' twice")
            figures[match.group(1)] = int(match.group(2))
    for key in ("cells", "registers"):
        if key not in figures:
            raise CannotRun(f"{path} gives no '{key}'")
    return figures["cells"], figures["registers"]


def read_cell_usage(path):
    """{cell: count} from a cell usage report, checked against its total."""
    counts = {}
    total = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("===") or text.startswith("Chip area") or text.startswith("of which"):
            continue
        if re.match(r"\d+\s+-\s+port", text):
            continue
        match = re.match(r"(\d+)\s+[\d.]+\s+(\S+)$", text)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        if match.group(2) == "cells":
            total = int(match.group(1))
        else:
            counts[match.group(2)] = int(match.group(1))
    if total is None or total != sum(counts.values()):
        raise CannotRun(f"{path}: cell lines sum to {sum(counts.values())}, total {total}")
    return counts


def unit_figures(folder, macros):
    cells, registers = read_results(folder / "synth_results.txt")
    usage = read_cell_usage(folder / "synth_cells.txt")
    if sum(usage.values()) != cells:
        raise CannotRun(f"{folder}: {cells} cells in the results, {sum(usage.values())} in the usage")
    macro_count = sum(count for cell, count in usage.items() if cell in macros)
    gates = sum(count for cell, count in usage.items() if cell.startswith("ICG"))
    return {"flops": registers, "gates": gates, "cells": cells - macro_count, "macros": macro_count}


# ============================================================================
# Table
# ============================================================================

def table(rows, columns):
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{name:<{width}}" for name, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            cells.append(f"{value:<{width}}" if index == 0 else f"{value:>{width}}")
        lines.append(" ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--runs", required=True, help="folder of one run per unit")
    parser.add_argument("--flat", required=True, help="reports of the flat synthesis")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        copies, failures = check_parameters(args.rtl, args.top, args.units)
        if failures:
            for text in failures:
                print(f"FAIL  parameters  {text}", file=sys.stderr)
            return 1

        figures = {}
        for unit in args.units:
            figures[unit] = unit_figures(pathlib.Path(args.runs) / unit / "reports", args.macros)
        flat = unit_figures(pathlib.Path(args.flat), args.macros)
    except (CannotRun, OSError) as error:
        print(f"FAIL  unit sizes  {error}", file=sys.stderr)
        return 1

    rows = []
    sums = {"flops": 0, "gates": 0, "cells": 0, "macros": 0}
    for unit in args.units:
        count = copies[unit]
        unit_sums = {key: count * value for key, value in figures[unit].items()}
        for key in sums:
            sums[key] += unit_sums[key]
        rows.append([unit, count, number(unit_sums["flops"]), number(unit_sums["gates"]),
                     number(unit_sums["cells"]), unit_sums["macros"]])
    rows.append(["Sum of the units", "", number(sums["flops"]), number(sums["gates"]),
                 number(sums["cells"]), sums["macros"]])
    rows.append(["Flat synthesis", "", number(flat["flops"]), number(flat["gates"]),
                 number(flat["cells"]), flat["macros"]])
    difference = {key: sums[key] - flat[key] for key in sums}
    rows.append(["Sum less flat", "", f"{difference['flops']:+,}", f"{difference['gates']:+,}",
                 f"{difference['cells']:+,}", f"{difference['macros']:+}"])
    share = 100.0 * difference["cells"] / flat["cells"]

    columns = ["Module", "Copies", "Flops", "Clock gates", "Cells", "Macros"]
    text = table(rows, columns)
    print(f"Cells and flops by unit{', ' + args.label if args.label else ''}")
    print("Cells leave out the macros and count every copy of a unit.")
    print()
    print(text)
    print()
    print(f"The sum of the units differs from the flat synthesis by {difference['cells']:+,} cells ({share:+.2f}%).")
    return 0


if __name__ == "__main__":
    sys.exit(main())
