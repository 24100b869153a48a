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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
        rows.append((f"spare_{domain}_{number}", domain, kind, name, cell, int(x) / scale, int(y) / scale, orient, status))
    if not rows:
        sys.exit(f"spare list: {args.def_path} holds no spare cell")

    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.level}, from its final layout. Places are the lower left corners in um,\n")
        out.write("# in the level's own coordinates. Inputs are tied to the module's tie cells, outputs are open.\n")
        out.write(f"{'module':<14} {'domain':<6} {'kind':<6} {'instance':<26} {'cell':<22} {'x um':>9} {'y um':>9} {'orient':<6} status\n")
        for row in sorted(rows):
            out.write("{:<14} {:<6} {:<6} {:<26} {:<22} {:9.3f} {:9.3f} {:<6} {}\n".format(*row))
    print(f"spare list: {args.level}: {len(rows)} spare cells in {len(set(row[0] for row in rows))} modules")


if __name__ == "__main__":
    main()
