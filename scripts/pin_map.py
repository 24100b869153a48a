#!/usr/bin/env python3
# ============================================================================
# pin_map.py : pin groups by edge from a placed DEF
# ============================================================================

import argparse
import re
import sys
from collections import Counter, OrderedDict
from pathlib import Path

# Groups in the order they are listed, each a pattern on the port name
GROUPS = [
    ("fab_rreq_*", re.compile(r"^fab_rreq_")),
    ("fab_rdat_*", re.compile(r"^fab_rdat_")),
    ("fab_wr_*", re.compile(r"^fab_wr_")),
    ("clk", re.compile(r"^clk$")),
    ("rst_n", re.compile(r"^rst_n$")),
    ("desc_*", re.compile(r"^desc_")),
    ("stat_*", re.compile(r"^stat_")),
    ("apb_*", re.compile(r"^apb_")),
    ("pclk", re.compile(r"^pclk$")),
    ("presetn", re.compile(r"^presetn$")),
    ("scan_in", re.compile(r"^scan_in(\[\d+\])?$")),
    ("scan_out", re.compile(r"^scan_out(\[\d+\])?$")),
    ("scan_en", re.compile(r"^scan_en$")),
    ("scan_mode", re.compile(r"^scan_mode$")),
]
EDGES = ("north", "west", "south", "east", "notch")

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
BLOCKAGE = re.compile(r"^\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", re.M)
PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)(.*)$")
SHAPE = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
def read_def(path):
    text = Path(path).read_text()
    units = UNITS.search(text)
    die = DIE.search(text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS")
    if not units or not die or start < 0 or end < 0:
        raise DefError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    # The notch is the block's only placement blockage.
    notch = None
    for match in BLOCKAGE.finditer(text):
        notch = [int(value) / scale for value in match.groups()]

    declared = int(text[start:].split()[1])
    entries = re.split(r"\n\s*(?=- )", text[start:end])[1:]
    if len(entries) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(entries)} read")

    signals = []
    supplies = OrderedDict()
    for entry in entries:
        flat = " ".join(entry.split())
        head = PIN_HEAD.match(flat)
        if not head:
            raise DefError(f"unparsed pin entry: {flat[:80]}")
        name = head.group(1)
        ports = flat.split("+ PORT")[1:] or [flat]
        shapes = []
        for port in ports:
            place = PLACE.search(port)
            if not place:
                raise DefError(f"pin {name} is not placed")
            if place.group(4) != "N":
                raise DefError(f"pin {name} has orientation {place.group(4)}, only N is read")
            x, y = int(place.group(2)), int(place.group(3))
            for layer, *box in SHAPE.findall(port):
                x1, y1, x2, y2 = (int(value) for value in box)
                shapes.append((layer, (x + x1) / scale, (y + y1) / scale, (x + x2) / scale, (y + y2) / scale))
        if not shapes:
            raise DefError(f"pin {name} has no shape")
        if "+ SPECIAL" in flat:
            supplies[name] = shapes
        else:
            if len(shapes) != 1:
                raise DefError(f"signal pin {name} has {len(shapes)} shapes")
            signals.append((name, shapes[0]))
    return die_box, notch, signals, supplies


def edge_of(shape, die, notch):
    _, x1, y1, x2, y2 = shape
    if y2 >= die[3]:
        return "north"
    if x1 <= die[0]:
        return "west"
    if notch and x1 <= notch[2] and x2 >= notch[0] and y1 <= notch[3]:
        return "notch"
    if y1 <= die[1]:
        return "south"
    if x2 >= die[2]:
        return "east"
    return None


def along(edge, shape):
    """Centre of a pin along its edge, in um."""
    _, x1, y1, x2, y2 = shape
    return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2


def group_of(name):
    for label, pattern in GROUPS:
        if pattern.match(name):
            return label
    raise DefError(f"port {name} belongs to no pin group")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?", default="build/zrop/6_final.def")
    arguments = parser.parse_args()

    try:
        die, notch, signals, supplies = read_def(arguments.def_file)
        placed = []
        for name, shape in signals:
            edge = edge_of(shape, die, notch)
            if edge is None:
                raise DefError(f"pin {name} at ({shape[1]:.3f}, {shape[2]:.3f}) lies on no edge")
            placed.append((edge, group_of(name), name, shape))
    except (OSError, DefError) as error:
        print(f"pin map: FAIL, {error}")
        return 1

    # Groups in edge order, each along its edge
    groups = OrderedDict()
    for edge, group, name, shape in placed:
        groups.setdefault((edge, group), []).append((along(edge, shape), shape[0]))
    rows = []
    for (edge, group), pins in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]),
                                                                          min(p[0] for p in item[1]))):
        positions = sorted(position for position, _ in pins)
        layers = ", ".join(sorted(Counter(layer for _, layer in pins)))
        step = (positions[-1] - positions[0]) / (len(positions) - 1) if len(positions) > 1 else None
        rows.append((edge, f"``{group}``", len(pins), layers, f"{positions[0]:.3f}", f"{positions[-1]:.3f}",
                     f"{step:.3f}" if step else "single"))
    print(rst_table(("edge", "group", "pins", "layers", "from um", "to um", "step um"), rows))
    print()

    # Closest pins on one layer of an edge
    by_layer = OrderedDict()
    for edge, _, _, shape in sorted(placed, key=lambda item: EDGES.index(item[0])):
        by_layer.setdefault((edge, shape[0]), []).append(along(edge, shape))
    rows = []
    for (edge, layer), positions in sorted(by_layer.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        positions.sort()
        pitch = min(b - a for a, b in zip(positions, positions[1:])) if len(positions) > 1 else None
        rows.append((edge, layer, len(positions), f"{pitch:.3f}" if pitch else "single"))
    print(rst_table(("edge", "layer", "pins", "min pitch um"), rows))
    print()

    counts = Counter(edge for edge, *_ in placed)
    print("pins by edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in EDGES))
    for net, shapes in supplies.items():
        layers = Counter(shape[0] for shape in shapes)
        edges = Counter(edge_of(shape, die, notch) or "inside" for shape in shapes)
        print(f"supply pin {net}: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
              + "; " + ", ".join(f"{count} {edge}" for edge, count in edges.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
