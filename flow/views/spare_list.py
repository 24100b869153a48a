#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a final layout for the hand-off
# ============================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(clk|pclk)_(\d\d)_([a-z0-9]+?)(?:_(\d+))?$")


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a final DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--roles", help="roles of the spares that a change used, as its stage writes them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    roles = {}
    if args.roles:
        try:
            lines = open(args.roles).read().splitlines()
        except OSError as error:
            sys.exit(f"spare list: {error}")
        if not lines or lines[0].split("\t") != ["spare", "cell", "role", "distance_um", "joins"]:
            sys.exit(f"spare list: {args.roles}: no header line of a roles file")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 5 or not fields[2]:
                sys.exit(f"spare list: {args.roles}:{number}: not a roles row")
            roles[fields[0]] = fields[2]

    try:
        text = open(args.def_path).read()
    except OSError as error:
        sys.exit(f"spare list: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    if not units or not start or "END COMPONENTS" not in text:
        sys.exit(f"spare list: {args.def_path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    body = text[start.end():text.index("END COMPONENTS", start.end())]

    rows = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- spare_"):
            continue
        match = COMPONENT.match(statement)
        name_match = SPARE.match(match.group(1)) if match else None
        if not name_match:
            sys.exit(f"spare list: unparsed spare: {statement[:120]}")
        name, cell, status, x, y, orient = match.groups()
        domain, number, kind, _ = name_match.groups()
        rows.append((f"spare_{domain}_{number}", domain, kind, name, cell, int(x) / scale, int(y) / scale, orient, status,
                     roles.get(name, "unused")))
    if not rows:
        sys.exit(f"spare list: {args.def_path} holds no spare cell")
    missing = sorted(set(roles) - {row[3] for row in rows})
    if missing:
        sys.exit(f"spare list: {args.roles} names {', '.join(missing)}, not a spare of the layout")

    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.level}, from its final layout. Places are the lower left corners in um,\n")
        out.write("# in the level's own coordinates. An unused spare's inputs are tied to its module's tie cells\n")
        out.write("# and its outputs are open. A used spare carries the role that a change gave it.\n")
        out.write(f"{'module':<14} {'domain':<6} {'kind':<6} {'instance':<26} {'cell':<22} {'x um':>9} {'y um':>9} {'orient':<6} "
                  f"{'status':<6} role\n")
        for row in sorted(rows):
            out.write("{:<14} {:<6} {:<6} {:<26} {:<22} {:9.3f} {:9.3f} {:<6} {:<6} {}\n".format(*row))
    used = sum(1 for row in rows if row[9] != "unused")
    print(f"spare list: {args.level}: {len(rows)} spare cells in {len(set(row[0] for row in rows))} modules, {used} used")


if __name__ == "__main__":
    main()
