#!/usr/bin/env python3
# ============================================================================
# base_check.py
# Base layout digests against the releases table
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys

FIELDS = ("def", "gds", "threads", "versions")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--threads", required=True)
parser.add_argument("--versions", required=True)
parser.add_argument("--out", required=True, help="identity file to write")
parser.add_argument("--releases", help="releases table to compare with")
parser.add_argument("--release", help="release whose base is compared")
args = parser.parse_args()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# Identity of this build

built = {
    "def": digest(args.def_file),
    "gds": digest(args.gds),
    "threads": args.threads,
    "versions": " ".join(args.versions.split()),
}
lines = [f"{field:<9} {built[field]}" for field in FIELDS]
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
if not args.releases:
    sys.exit(0)

# Recorded identity, a block of 'field value' lines after 'release NAME'

recorded = {}
found = False
for line in pathlib.Path(args.releases).read_text().splitlines():
    words = line.split(None, 1)
    if not found:
        found = len(words) == 2 and words[0] == "release" and words[1].strip() == args.release
        continue
    if not words:
        break
    if words[0] not in FIELDS or len(words) != 2:
        sys.exit(f"base check: unparsed line in the record of {args.release}: {line.strip()}")
    recorded[words[0]] = " ".join(words[1].split())
if not found:
    sys.exit(f"base check: no base record of release {args.release} in {args.releases}")
missing = [field for field in FIELDS if field not in recorded]
if missing:
    sys.exit(f"base check: the record of {args.release} has no {', '.join(missing)}")
for field in ("def", "gds"):
    if not re.fullmatch(r"[0-9a-f]{64}", recorded[field]):
        sys.exit(f"base check: the recorded {field} digest of {args.release} is not a SHA-256")

differ = [field for field in FIELDS if recorded[field] != built[field]]
for field in differ:
    print(f"base check: {field} differs, recorded {recorded[field]}, built {built[field]}")
if differ:
    sys.exit(f"base check: this build is not the base of release {args.release}")
print(f"base check: this build is the base of release {args.release}, DEF and GDS equal by content")
