#!/usr/bin/env python3
# ============================================================================
# rename.py
# Renamed copies of the release and current RTL
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--repo", default=".")
parser.add_argument("--release", required=True, help="git revision of the release")
parser.add_argument("--prefix", required=True, help="prefix of every module of the release")
parser.add_argument("--current", default="", help="git revision of the current RTL, the work tree if empty")
parser.add_argument("--design", default="design.json", help="design file that lists the current RTL")
parser.add_argument("--current-top", required=True, help="new name of the current top")
parser.add_argument("--wrapper", required=True)
parser.add_argument("--models", nargs="*", default=[], help="leaf models shared by both copies")
parser.add_argument("--out", required=True)
args = parser.parse_args()

DEFINITION = re.compile(r"^\s*(?:module|macromodule|interface|program|package|primitive)\s+"
                        r"(?:(?:automatic|static)\s+)?([A-Za-z_][\w$]*)", re.M)


def fail(text):
    print(f"lockstep: {text}", file=sys.stderr)
    sys.exit(1)


def git_show(revision, path):
    result = subprocess.run(["git", "-C", args.repo, "show", f"{revision}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout


def read_current(path):
    if args.current:
        text = git_show(args.current, path)
        if text is None:
            fail(f"no {path} in {args.current}")
        return text
    try:
        return open(os.path.join(args.repo, path)).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def definitions(text):
    return DEFINITION.findall(without_comments(text))


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Port lists
# ============================================================================

PORT = re.compile(r"^(?:(input|output|inout)\s+)?(?:var\s+)?(?:(logic|wire|reg|bit)\s+)?"
                  r"(?:(signed|unsigned)\s+)?((?:\[[^\]]*\]\s*)*)([A-Za-z_][\w$]*)$")


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail("unbalanced parentheses in a module header")


def ports(text, module, where):
    text = without_comments(text)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not match:
        fail(f"no module {module} in {where}")
    position = match.end()
    parameters = re.compile(r"\s*#\s*\(").match(text, position)
    if parameters:
        _, position = balanced(text, parameters.end() - 1)
    opening = re.compile(r"\s*\(").match(text, position)
    if not opening:
        fail(f"no port list of {module} in {where}")
    body, _ = balanced(text, opening.end() - 1)

    result = {}
    direction, kind, range_text = None, "logic", ""
    for entry in body.split(","):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = PORT.match(entry)
        if not match:
            fail(f"unparsed port '{entry}' of {module} in {where}")
        if match.group(1):
            direction = match.group(1)
            kind = match.group(2) or "logic"
            range_text = re.sub(r"\s", "", match.group(4))
        elif match.group(2) or match.group(4):
            fail(f"port '{entry}' of {module} in {where} has a type but no direction")
        if direction is None:
            fail(f"port '{entry}' of {module} in {where} is not in ANSI style")
        signed = match.group(3) or ""
        result[match.group(5)] = " ".join(part for part in (direction, kind, signed, range_text) if part)
    if not result:
        fail(f"no ports of {module} in {where}")
    return result


def compare_ports(expected, expected_where, found, found_where):
    problems = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            problems.append(f"{name} ({expected[name]}) is missing in {found_where}")
        elif name not in expected:
            problems.append(f"{name} ({found[name]}) is not in {expected_where}")
        elif expected[name] != found[name]:
            problems.append(f"{name} is '{found[name]}' in {found_where}, '{expected[name]}' in {expected_where}")
    for problem in problems:
        print(f"lockstep: port {problem}", file=sys.stderr)
    if problems:
        many = len(problems) > 1
        fail(f"{len(problems)} port{'s' if many else ''} of {found_where} "
             f"{'differ' if many else 'differs'} from {expected_where}")


# ============================================================================
# Release copy, every module renamed
# ============================================================================

release_design_text = git_show(args.release, "design.json")
if release_design_text is None:
    fail(f"no design.json in {args.release}")
release_design = json.loads(release_design_text)
release_top = release_design["top"]

release_sources = {}
for path in release_design["files"]:
    text = git_show(args.release, path)
    if text is None:
        fail(f"no {path} in {args.release}")
    release_sources[path] = text

# A model that changed since the release is renamed with the release.
shared_models = []
for path in args.models:
    if not os.path.exists(os.path.join(args.repo, path)):
        fail(f"no model {path}")
    current_text = open(os.path.join(args.repo, path)).read()
    release_text = git_show(args.release, path)
    if release_text is not None and release_text != current_text:
        release_sources[path] = release_text
        print(f"lockstep: {path} changed since {args.release}, renamed with the release")
    else:
        shared_models.append(path)

release_names = set()
release_top_source = None
for path, text in release_sources.items():
    names = definitions(text)
    release_names.update(names)
    if release_top in names:
        release_top_source = text
if release_top_source is None:
    fail(f"{release_top} is not defined in the files of {args.release}")

pattern = re.compile(r"(?<![\w$`])(" + "|".join(sorted(release_names, key=len, reverse=True)) + r")(?![\w$])")
release_files = []
replaced = 0
for path, text in release_sources.items():
    renamed, count = pattern.subn(lambda match: args.prefix + match.group(1), text)
    replaced += count
    target = os.path.join(args.out, "release", path)
    write(target, renamed)
    release_files.append(target)
    for name in definitions(renamed):
        if not name.startswith(args.prefix):
            fail(f"{name} in {target} kept its name")

# ============================================================================
# Current copy, top renamed
# ============================================================================

if args.current:
    current_design_text = git_show(args.current, args.design)
    if current_design_text is None:
        fail(f"no {args.design} in {args.current}")
    current_design = json.loads(current_design_text)
else:
    try:
        current_design = json.load(open(os.path.join(args.repo, args.design)))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
current_top = current_design["top"]
top_pattern = re.compile(r"(?<![\w$`])" + re.escape(current_top) + r"(?![\w$])")

current_files = []
current_names = []
top_source = None
for path in current_design["files"]:
    text = read_current(path)
    if current_top in definitions(text):
        top_source = text
    renamed = top_pattern.sub(args.current_top, text)
    target = os.path.join(args.out, "current", path)
    write(target, renamed)
    current_files.append(target)
    current_names.extend(definitions(renamed))
if top_source is None:
    fail(f"{current_top} is not defined in the current files")
if current_names.count(args.current_top) != 1:
    fail(f"{args.current_top} is defined {current_names.count(args.current_top)} times in the current copy")

# ============================================================================
# Names and ports
# ============================================================================

wrapper_text = open(args.wrapper).read()
wrapper_names = definitions(wrapper_text)
model_names = []
for path in shared_models:
    model_names.extend(definitions(open(os.path.join(args.repo, path)).read()))
renamed_release = [args.prefix + name for name in release_names]
every_name = renamed_release + current_names + wrapper_names + model_names
doubled = sorted({name for name in every_name if every_name.count(name) > 1})
if doubled:
    fail(f"defined twice across the copies: {', '.join(doubled)}")
if current_top not in wrapper_names:
    fail(f"{args.wrapper} does not define {current_top}")

current_ports = ports(top_source, current_top, "the current top")
release_ports = ports(release_top_source, release_top, f"the top of {args.release}")
wrapper_ports = ports(wrapper_text, current_top, args.wrapper)
for name in (set(current_ports) | set(release_ports)) & (release_names | {args.current_top}):
    fail(f"port {name} has the name of a renamed module")
compare_ports(current_ports, "the current top", wrapper_ports, args.wrapper)
compare_ports(current_ports, "the current top", release_ports, f"the top of {args.release}")

# ============================================================================
# File list
# ============================================================================

write(os.path.join(args.out, "design.f"), "\n".join(release_files + current_files) + "\n")
print(f"lockstep: {len(release_names)} modules of {args.release} renamed with {args.prefix} "
      f"({replaced} names in {len(release_files)} files)")
print(f"lockstep: current top renamed {args.current_top}, {len(current_files)} files "
      f"of {args.design} from {args.current or 'the work tree'}")
print(f"lockstep: shared models {' '.join(shared_models) or 'none'}")
print(f"lockstep: {len(current_ports)} ports alike in the current top, the release top and the wrapper")
