#!/usr/bin/env python3
# ============================================================================
# run_state.py
# Commit and changed files of the checkout
# ============================================================================

import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def main():
    try:
        commit = git("rev-parse", "--short", "HEAD").strip()
        status = git("status", "--porcelain", "-z", "--untracked-files=all")
    except OSError as error:
        print(f"run state: cannot run git ({error})", file=sys.stderr)
        return 1
    except subprocess.CalledProcessError as error:
        print(f"run state: cannot read the checkout: {error.stderr.strip()}", file=sys.stderr)
        return 1

    # A rename is followed by its old path, which is skipped.
    changed, entries = [], iter(status.split("\0"))
    for entry in entries:
        if not entry:
            continue
        code, path = entry[:2], entry[3:]
        if "R" in code or "C" in code:
            next(entries, None)
        if path == "build" or path.startswith("build/"):
            continue
        changed.append(path)

    if not changed:
        print(f"commit {commit}")
    elif len(changed) == 1:
        print(f"commit {commit} with {changed[0]} changed")
    else:
        print(f"commit {commit} with {', '.join(changed[:-1])} and {changed[-1]} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
