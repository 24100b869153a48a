#!/usr/bin/env python3
# ============================================================================
# bad_roles.py : faulty roles files and a foreign tie for an ECO'd layout
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FIELDS     = ("spare", "cell", "role", "distance_um", "joins")
SPARE_GATE = re.compile(r"^\s*-\s+(?P<name>(?P<module>spare_[a-z]+_\d{2})_(?:inv|nand2|nor2|aoi21|oai21|aoi22|xor2|buf)"
                        r"_\d+)\s+(?P<master>\S+)", re.M)
TIE_NET    = re.compile(r"^\s*-\s+(?P<module>spare_[a-z]+_\d{2})_tiehi_net\s", re.M)
OUTPUTS    = ("Y", "QN")


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return match


def read_rows(path):
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != FIELDS:
        raise ValueError(f"{path} does not begin with the header {' '.join(FIELDS)}")
    rows = [line.split("\t") for line in lines[1:]]
    if len(rows) < 2 or any(len(row) != len(FIELDS) for row in rows):
        raise ValueError(f"{path} needs two or more rows of {len(FIELDS)} fields")
    return rows


def module_of(spare):
    return re.match(r"spare_[a-z]+_\d{2}", spare).group(0)


def unused_gate(text, rows):
    """A spare gate of the first row's module that the roles leave out and whose output is open."""
    named = {row[0] for row in rows}
    nets = section(text, "NETS").group(2)
    for match in SPARE_GATE.finditer(section(text, "COMPONENTS").group(2)):
        name = match.group("name")
        if match.group("module") != module_of(rows[0][0]) or name in named:
            continue
        if not re.search(rf"\(\s*{re.escape(name)}\s+Y\s*\)", nets):
            return name, match.group("master")
    raise ValueError(f"no unused spare gate in {module_of(rows[0][0])}")


def foreign_tie(text, rows):
    """The first input of the first used gate moved onto another module's tie high net."""
    gate = next((row for row in rows if not row[1].startswith("SDF")), None)
    if gate is None:
        raise ValueError("no used spare gate in the roles file")
    own = module_of(gate[0])
    nets = section(text, "NETS")
    body = nets.group(2)
    pins = [match for match in re.finditer(rf"\(\s*{re.escape(gate[0])}\s+(\S+)\s*\)\s*", body)
            if match.group(1) not in OUTPUTS]
    if not pins:
        raise ValueError(f"{gate[0]} has no connected input")
    pin = pins[0]
    body = body[:pin.start()] + body[pin.end():]
    tie = next((match for match in TIE_NET.finditer(body) if match.group("module") != own), None)
    if tie is None:
        raise ValueError(f"no tie high net outside {own}")
    body = body[:tie.end()] + f"( {gate[0]} {pin.group(1)} ) " + body[tie.end():]
    text = text[:nets.start(2)] + body + text[nets.end(2):]
    return text, f"{gate[0]}/{pin.group(1)} onto {tie.group('module')}_tiehi_net"


def write_roles(path, rows):
    path.write_text("\n".join(["\t".join(FIELDS)] + ["\t".join(row) for row in rows]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write faulty roles files and a foreign tie copy of an ECO'd DEF.")
    parser.add_argument("roles_file", type=Path)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("out_dir", type=Path)
    arguments = parser.parse_args()

    try:
        rows = read_rows(arguments.roles_file)
        text = arguments.def_file.read_text()
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        if not design:
            raise ValueError("no DESIGN")
        stem = arguments.out_dir / design.group(1)
        arguments.out_dir.mkdir(parents=True, exist_ok=True)

        # Roles files
        first = rows[0]
        name, master = unused_gate(text, rows)
        absent = f"{module_of(first[0])[:-2]}99_inv_0"
        if re.search(rf"^\s*-\s+{absent}\s", text, re.M):
            raise ValueError(f"{absent} is in the layout")
        other = "BUFx2_ASAP7_75t_R" if first[1] != "BUFx2_ASAP7_75t_R" else "INVx1_ASAP7_75t_R"
        cases = {
            "missing":   (rows[1:], f"{first[0]} left out"),
            "unused":    (rows + [[name, master, "not used", "0.0", first[4]]], f"{name} added"),
            "absent":    (rows + [[absent, "INVx1_ASAP7_75t_R", "not in the layout", "0.0", first[4]]],
                          f"{absent} added"),
            "cell":      ([[first[0], other] + first[2:]] + rows[1:], f"{first[0]} given as {other}"),
            "malformed": ([first[:4]] + rows[1:], f"{first[0]} without its joins field"),
        }
        for case, (edited, change) in cases.items():
            path = Path(f"{stem}_roles_{case}.tsv")
            write_roles(path, edited)
            print(f"{path}: {change}")

        # Foreign tie
        layout, change = foreign_tie(text, rows)
        path = Path(f"{stem}_foreign_tie.def")
        path.write_text(f"# Generated by tests/spares/bad_roles.py from {arguments.def_file}\n" + layout)
        print(f"{path}: {change}")
    except (OSError, ValueError) as error:
        print(f"bad roles: FAIL, {arguments.roles_file}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
