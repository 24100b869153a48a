#!/usr/bin/env python3
# ============================================================================
# check_views.py : read-back checks of the hand-off views
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict

from layout_files import LayoutError, area, covered_area, netlist_ports, notch, overlaps, read_def, read_lef

# Layers that the bank's abstract must block over its whole outline, the
# rest being the top's to route over it.
BANK_BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6"]
SUPPLIES = {"VDD", "VSS"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_shapes(path):
    """The router's listing of each block's size, pin shapes and obstructions."""
    shapes = defaultdict(lambda: {"size": None, "pins": defaultdict(list), "obs": defaultdict(list)})
    dbu = None
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            box = tuple(int(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["kind"] == "dbu":
                dbu = box[0]
            elif row["kind"] == "size":
                shapes[row["macro"]]["size"] = box
            elif row["kind"] == "pin":
                shapes[row["macro"]]["pins"][row["name"]].append((row["layer"], box))
            elif row["kind"] == "obs":
                shapes[row["macro"]]["obs"][row["layer"]].append(box)
            else:
                raise CheckError(f"{path}: unknown line kind {row['kind']}")
    if dbu is None:
        raise CheckError(f"{path}: no database units, so the listing is cut short")
    return dbu, shapes


def edge_of(box, size):
    edges = [name for name, hit in (("west", box[0] == 0), ("east", box[2] == size[2]),
                                    ("south", box[1] == 0), ("north", box[3] == size[3])) if hit]
    return "+".join(edges) or "inside"


def check_abstract(name, macro, netlist, def_file, dbu, routing, highest, notched):
    """Outline, pins on edges, layers up to the highest blocked, the rest free but the notch."""
    design = read_def(def_file)
    size = macro["size"]
    die = design["die"]
    scale = dbu / design["dbu"]
    outline = (0, 0, round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    if size != outline:
        raise CheckError(f"{name}: the abstract is {size[2:]} units, the routed die {outline[2:]}")
    blocked = routing[:routing.index(highest) + 1]
    upper = routing[routing.index(highest) + 1:]

    # Pins against the netlist's ports, each on an edge
    ports = netlist_ports(netlist, name)
    pins = set(macro["pins"])
    if ports - pins:
        raise CheckError(f"{name}: {len(ports - pins)} ports without a pin, such as {sorted(ports - pins)[0]}")
    if pins - ports - SUPPLIES:
        raise CheckError(f"{name}: {len(pins - ports - SUPPLIES)} pins without a port, such as "
                         f"{sorted(pins - ports - SUPPLIES)[0]}")
    table = Counter()
    for pin in ports:
        for layer, box in macro["pins"][pin]:
            edge = edge_of(box, size)
            if edge == "inside":
                raise CheckError(f"{name}: pin {pin} on {layer} stands off every edge")
            table[(layer, edge)] += 1

    # Obstructions, the notch first since it lies inside the outline
    notch_text = ""
    allowed = None
    if notched:
        allowed = tuple(round((value - origin) * scale)
                        for value, origin in zip(notch(design), (die[0], die[1], die[0], die[1])))
        for layer in routing:
            if covered_area(macro["obs"][layer], allowed) != area(allowed):
                raise CheckError(f"{name}: the notch is not blocked on {layer}")
        for pin, shapes in macro["pins"].items():
            for layer, shape in shapes:
                if overlaps(shape, allowed):
                    raise CheckError(f"{name}: pin {pin} lies in the notch")
        notch_text = f", notch blocked on all {len(routing)} routing layers"
    for layer in blocked:
        if covered_area(macro["obs"][layer], size) != area(size):
            raise CheckError(f"{name}: {layer} is not blocked over the whole outline")
    for layer in upper:
        outside = [box for box in macro["obs"][layer]
                   if allowed is None or covered_area([box], allowed) != area(box)]
        if outside:
            where = "outside the notch" if allowed else "over the outline"
            raise CheckError(f"{name}: {layer} is blocked {where}, though the level uses nothing above {highest}")

    above = f"{' '.join(upper)} over the notch alone" if notched else f"{upper[0]} to {upper[-1]} free"
    print(f"{name}.lef: {size[2] / dbu:g} x {size[3] / dbu:g} um, {len(ports)} signal pins and "
          f"{len(pins & SUPPLIES)} supply pins, {blocked[0]} to {blocked[-1]} blocked over the outline, "
          f"{above}{notch_text}")
    for (layer, edge), count in sorted(table.items()):
        print(f"  {layer:<4} {edge:<12} {count:5d} pins")


def check_lef(args):
    dbu, shapes = read_shapes(args.shapes)
    routing = read_lef(args.tech_lef)["routing"]
    for name, netlist, def_file, highest, notched in ((*args.bank, BANK_BLOCKED[-1], False),
                                                     (*args.top, args.top_layer, True)):
        if name not in shapes:
            raise CheckError(f"the LEF files hold no block {name}")
        check_abstract(name, shapes[name], netlist, def_file, dbu, routing, highest, notched)


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def check_sdc(args):
    """Every port but the clocks with a -max and a -min delay, in plain SDC."""
    ports = netlist_ports(args.netlist, args.top)
    with open(args.sdc) as source:
        text = source.read().replace("\\\n", " ")
    expected = {}
    for entry in args.clock:
        name, period = entry.split("=", 1)
        expected[name] = float(period)
    clocks, delays, periods = set(), defaultdict(set), {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock" and "-name" in words and "-period" in words:
            try:
                periods[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            except (IndexError, ValueError):
                raise CheckError(f"{args.sdc}: unparsed clock: {line.strip()}")
        if words[0] in ("source", "read_sdc") or "-reference_pin" in words:
            raise CheckError(f"{args.sdc}: {words[0]} {'with a reference pin ' if '-reference_pin' in words else ''}"
                             "has no place in a stand-alone SDC")
        match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if not match:
            continue
        named = set()
        for pattern in match.group(1).split():
            found = {port for port in ports if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))}
            if not found:
                raise CheckError(f"{args.sdc}: {pattern} matches no port")
            named |= found
        if words[0] == "create_clock":
            clocks |= named
        elif words[0] in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("-max", "-min") if side in words] or ["-max", "-min"]
            for port in named:
                delays[port].update((words[0], side) for side in sides)
    inputs = {port for port, kinds in delays.items() if any(kind == "set_input_delay" for kind, _ in kinds)}
    for port in sorted(ports - clocks):
        kind = "set_input_delay" if port in inputs else "set_output_delay"
        for side in ("-max", "-min"):
            if (kind, side) not in delays[port]:
                raise CheckError(f"{args.sdc}: {port} has no {side} {kind.split('_')[1]} delay")
    for name, period in expected.items():
        if name not in periods:
            raise CheckError(f"{args.sdc}: no clock {name}")
        if periods[name] != period:
            raise CheckError(f"{args.sdc}: {name} has a period of {periods[name]:g} ps, expected {period:g} ps")
    shown = ", ".join(f"{name} at {period:g} ps" for name, period in expected.items())
    print(f"{args.sdc}: {len(clocks)} clocks{' (' + shown + ')' if shown else ''}, "
          f"a -max and a -min delay on each of {len(ports - clocks)} ports")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def check_libs(args):
    """One cell a view, named as its level, with a pin for every port."""
    files = defaultdict(lambda: defaultdict(set))
    for listing in args.pins:
        with open(listing) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                files[row["file"]][(row["library"], row["cell"])].add(row["pin"])
    ports = {name: netlist_ports(netlist, name) for name, netlist in args.level}
    for path in args.files:
        if path not in files:
            raise CheckError(f"{path} gave no cell")
        cells = files[path]
        if len(cells) != 1:
            raise CheckError(f"{path}: {len(cells)} cells, expected one")
        (library, cell), pins = next(iter(cells.items()))
        if cell not in ports or not library.startswith(cell + "_"):
            raise CheckError(f"{path}: library {library} with cell {cell}, which no level names")
        if pins != ports[cell]:
            missing, extra = ports[cell] - pins, pins - ports[cell]
            raise CheckError(f"{path}: pins differ from the netlist, {len(missing)} missing and {len(extra)} extra")
        print(f"{path}: library {library}, cell {cell}, {len(pins)} pins as in the netlist")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "M90", "FS": "M0", "FW": "M45", "FE": "M135"}


def placement(master, trans):
    turn = ["R0", "R90", "R180", "R270", "M0", "M45", "M90", "M135"][trans.rot]
    return master, turn, round(trans.disp.x, 4), round(trans.disp.y, 4)


def check_gds(args):
    import klayout.db as db

    blocks = {}
    for path in args.lef:
        for name, macro in read_lef(path)["macros"].items():
            if macro["class"] == "BLOCK":
                blocks[name] = macro["size"]
    design = read_def(args.def_file, masters=blocks)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise CheckError(f"{args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design["design"]]:
        raise CheckError(f"{args.gds}: top cells {tops}, expected {design['design']} alone")
    top = layout.top_cell()

    # Blocks where the DEF places them
    expected = Counter()
    for _, master, x, y, orientation in design["placements"]:
        width, height = blocks[master]
        turn = getattr(db.DTrans, ORIENTATIONS[orientation])
        moved = db.DTrans(turn) * db.DBox(0, 0, width, height)
        origin = db.DPoint(x / design["dbu"], y / design["dbu"]) - moved.p1
        expected[placement(master, db.DTrans(turn, origin.x, origin.y))] += 1
    found = Counter()
    for instance in top.each_inst():
        if instance.cell.name in blocks:
            if instance.is_regular_array():
                raise CheckError(f"{args.gds}: {instance.cell.name} is placed as an array")
            found[placement(instance.cell.name, instance.dcplx_trans.s_trans())] += 1
    if found != expected:
        missing = expected - found
        extra = found - expected
        raise CheckError(f"{args.gds}: blocks placed unlike the DEF, missing {dict(missing)}, unexpected {dict(extra)}")

    # Only the macros that ship without a layout may stay empty
    allowed = re.compile(args.empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    wrong = [name for name in empty if not allowed.fullmatch(name)]
    if wrong:
        raise CheckError(f"{args.gds}: cells without layout: {' '.join(wrong)}")
    placed = Counter(key[0] for key in expected.elements())
    turns = Counter(orientation for *_, orientation in design["placements"])
    print(f"{args.gds}: top {tops[0]}, {layout.cells()} cells, blocks placed as in the DEF: "
          f"{', '.join(f'{count} {name}' for name, count in sorted(placed.items())) or 'none'} "
          f"({', '.join(f'{count} {turn}' for turn, count in sorted(turns.items()))}), "
          f"empty by design: {', '.join(empty) or 'none'}")


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
def read_readback(path):
    result = {}
    try:
        with open(path) as source:
            for line in source:
                check, slack, start, end = line.rstrip("\n").split("\t")
                result[check] = (float(slack), start, end)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if set(result) != {"setup", "hold"}:
        raise CheckError(f"{path}: expected a setup and a hold line")
    return result


TABLE_HEADER = ["period", "mode", "corner", "setup", "ps", "setup", "tns", "hold", "ps", "hold", "tns"]


def read_table(path):
    """Worst slack by period, mode and corner from the flow's final timing table."""
    result = {}
    try:
        with open(path) as source:
            if source.readline().split() != TABLE_HEADER:
                raise CheckError(f"{path}: no table by period, mode and corner")
            for line in source:
                words = line.split()
                if not words:
                    continue
                try:
                    if len(words) != 7:
                        raise ValueError
                    key = (float(words[0]), words[1], words[2])
                    setup, setup_tns, hold, hold_tns = (float(word) for word in words[3:])
                    row = {"setup": setup, "setup_tns": setup_tns, "hold": hold, "hold_tns": hold_tns}
                except ValueError:
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
                if key in result:
                    raise CheckError(f"{path}: two lines for period {words[0]}, {words[1]} at {words[2]}")
                result[key] = row
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    return result


def flow_row(flow, path, period, mode, corner):
    if (period, mode, corner) not in flow:
        raise CheckError(f"{path}: no line for period {period:g}, {mode} at {corner}")
    return flow[(period, mode, corner)]


# Checks judged against the flow, as (mode, corner, check), and sessions
# shown alone, as (mode, corner, beside the flow's setup slack). The delays
# are resolved for setup at SS and hold at FF, so TT is only shown. In shift
# the flow's worst paths can run from port to port under a max delay that
# ignores clock latency, which drops the reference register's arrival from
# the port delay in the flow but not from a resolved delay, so shift is
# only shown as well.
JUDGED = [("func", "ss", "setup"), ("func", "ff", "hold")]
SHOWN = [("func", "tt", False), ("shift", "ss", True)]


def check_timing(args):
    failures = []
    notes = []
    rows = []
    shown = []
    grades = []
    for entry in args.grade:
        grade, period = entry.split("=", 1)
        grades.append((grade, float(period)))
    for entry in args.flow:
        level, path = entry.split("=", 1)
        flow = read_table(path)
        for grade, period in grades:
            for mode, corner, check in JUDGED:
                flow_slack = flow_row(flow, path, period, mode, corner)[check]
                slack, start, end = read_readback(f"{args.dir}/{level}_{grade}_{corner}_{mode}.txt")[check]
                difference = slack - flow_slack
                rows.append((level, grade, mode, check, corner.upper(), slack, flow_slack, difference, start, end))

                # A resolved output delay has no clock common-path credit, so a
                # path into an output port reads lower than in the flow. That is
                # the hand-off's known pessimism, and it passes while the slack
                # stays positive. Any other difference fails.
                into_port = "/" not in end
                where = f"{level} {grade} {mode} {check} at {corner.upper()}"
                if slack < 0:
                    failures.append(f"{where}: {slack:.2f} ps read back")
                elif abs(difference) > args.tolerance and not (into_port and difference < 0):
                    failures.append(f"{where}: {slack:.2f} ps read back, {flow_slack:.1f} ps in the flow")
                elif abs(difference) > args.tolerance:
                    notes.append(f"{where}: {difference:+.2f} ps into output port {end}, "
                                 "which loses the clock common-path credit in a resolved delay")
            for mode, corner, beside_flow in SHOWN:
                readback = read_readback(f"{args.dir}/{level}_{grade}_{corner}_{mode}.txt")
                setup = f"setup {readback['setup'][0]:.2f} ps"
                if beside_flow:
                    setup += f" (flow {flow_row(flow, path, period, mode, corner)['setup']:.1f} ps)"
                shown.append(f"{level} {grade} {mode} at {corner.upper()}: {setup}, hold {readback['hold'][0]:.2f} ps, "
                             f"worst setup {readback['setup'][1]} -> {readback['setup'][2]}")

    print(f"{'level':<10} {'grade':<5} {'mode':<5} {'check':<5} {'corner':<6} {'read ps':>9} {'flow ps':>9} "
          f"{'diff ps':>8}  worst path")
    for level, grade, mode, check, corner, slack, flow_slack, difference, start, end in rows:
        print(f"{level:<10} {grade:<5} {mode:<5} {check:<5} {corner:<6} {slack:9.2f} {flow_slack:9.1f} "
              f"{difference:8.2f}  {start} -> {end}")
    for line in shown:
        print(f"also read: {line}, not judged")
    for note in notes:
        print(f"note: {note}")
    if failures:
        raise CheckError("worst slack below zero or more than "
                         f"{args.tolerance} ps from the flow: " + "; ".join(failures))
    print(f"views-check: PASS at grades {' and '.join(grade for grade, _ in grades)}, worst setup at SS and hold "
          f"at FF in func positive and within {args.tolerance} ps of the flow, paths into output ports aside")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--shapes", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.add_argument("--top-layer", required=True, help="highest layer of the top, blocked over its outline")
    lef.add_argument("--bank", nargs=3, required=True, metavar=("NAME", "NETLIST", "DEF"))
    lef.add_argument("--top", nargs=3, required=True, metavar=("NAME", "NETLIST", "DEF"))
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--lef", nargs="+", required=True)
    gds.add_argument("--empty", required=True, help="cells that may have no layout")
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--top", required=True)
    sdc.add_argument("--clock", action="append", default=[], metavar="NAME=PERIOD", help="a clock and its period in ps")
    libs = commands.add_parser("libs")
    libs.add_argument("--pins", nargs="+", required=True)
    libs.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "NETLIST"))
    libs.add_argument("--files", nargs="+", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--dir", required=True)
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--flow", action="append", required=True, metavar="LEVEL=TABLE")
    timing.add_argument("--grade", action="append", required=True, metavar="GRADE=PERIOD")
    args = parser.parse_args()

    try:
        {"lef": check_lef, "sdc": check_sdc, "libs": check_libs, "gds": check_gds, "timing": check_timing}[args.command](args)
    except (CheckError, LayoutError, OSError) as error:
        sys.exit(f"views-check: FAIL: {error}")


main()
