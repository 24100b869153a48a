#!/usr/bin/env python3
# ============================================================================
# base_digest.py : digest of a final layout's placed cells
# ============================================================================

import argparse
import hashlib
import json
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DigestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------
# Every component of the DEF with its cell, place and orientation, fillers
# and taps included, since a metal-only change keeps them all.
def read_components(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise DigestError(f"{path}: {error}")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = text.find("END COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        raise DigestError(f"{path}: no COMPONENTS section")
    declared = int(start.group(1))
    records = []
    for statement in text[start.end():end].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise DigestError(f"{path}: unparsed component: {statement[:120]}")
        name, master, _, x, y, orient = match.groups()
        records.append(f"{name} {master} {x} {y} {orient}")
    if len(records) != declared:
        raise DigestError(f"{path}: {len(records)} components read, {declared} declared")
    return sorted(records)


def digest(path):
    records = read_components(path)
    spares = sum(1 for record in records if record.startswith("spare_"))
    text = "\n".join(records) + "\n"
    return {"components": len(records), "spares": spares,
            "sha256": hashlib.sha256(text.encode()).hexdigest()}, records


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def write(args):
    levels = {}
    for entry in args.level:
        name, path = entry.split("=", 1)
        levels[name], _ = digest(path)
    result = {"header": {"generator": "scripts/base_digest.py", "commit": args.commit,
                         "note": "Generated from the final DEF of each level; remake it, never edit it."},
              "levels": levels}
    with open(args.out, "w") as out:
        json.dump(result, out, indent=2)
        out.write("\n")
    for name, figures in levels.items():
        print(f"base digest: {name}: {figures['components']} cells, {figures['spares']} spares, {figures['sha256']}")


def compare(args):
    try:
        with open(args.reference) as source:
            reference = json.load(source)["levels"]
    except (OSError, ValueError, KeyError) as error:
        raise DigestError(f"{args.reference}: {error}")
    faults = []
    for entry in args.level:
        name, path = entry.split("=", 1)
        if name not in reference:
            raise DigestError(f"{args.reference}: no level {name}")
        figures, _ = digest(path)
        if figures != reference[name]:
            faults.append(f"{name}: {figures['components']} cells, {figures['spares']} spares, {figures['sha256']}, "
                          f"the base has {reference[name]['components']}, {reference[name]['spares']}, "
                          f"{reference[name]['sha256']}")
        else:
            print(f"base digest: {name}: {figures['components']} cells in the base's places")
    for fault in faults:
        print(f"base digest: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("base digest: PASS")


def main():
    parser = argparse.ArgumentParser(description="Write or compare the digest of the placed cells of final layouts.")
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("write", "compare"):
        sub = commands.add_parser(command)
        sub.add_argument("--level", action="append", required=True, help="NAME=DEF")
        if command == "write":
            sub.add_argument("--out", required=True)
            sub.add_argument("--commit", required=True)
        else:
            sub.add_argument("--reference", required=True)
    args = parser.parse_args()
    try:
        {"write": write, "compare": compare}[args.command](args)
    except DigestError as error:
        print(f"base digest: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
