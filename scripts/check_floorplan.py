#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed floorplan and scan chain targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Bank
# The core follows from the synthesized area at the starting utilization,
# and the depth macro column with a band of rows above it sets the height.
BANK_CORE           = (105.9, 92.07)
BANK_CORE_TOLERANCE = 0.03
BANK_START          = 53.0
BANK_UTILIZATION    = (50.0, 58.0)
BANK_MACRO_SHARE    = 0.50
BANK_MACROS         = {"fakeram_256x128": 2, "fakeram7_256x32": 2}
BANK_STENCIL_MACRO  = "fakeram7_256x32"
BANK_MACRO_PIN_EDGE = 1.0
BANK_KEEP_OUT       = 0.5
BANK_PIN_BAND       = 55.0
BANK_LAYERS         = ("M2", "M6")
BANK_CHAINS         = {chain: ("clk", 0) for chain in range(4)}

# Top
# Chains map to their clock and the number of bank chains they pass.
TOP_DIE             = (396.0, 198.0)
TOP_NOTCH           = (99.0, 39.6)
TOP_EDGE_MARGIN     = 2.0
TOP_PAIR_GAP        = 10.0
TOP_KEEP_OUT        = 5.0
# The die is fixed by the bank outlines and its 2:1 shape, so the top's
# utilization follows from the spine's size. The plan starts it at 65% of the
# die less the notch, and repair may add up to 3 points.
TOP_UTILIZATION     = (62.0, 68.0)
TOP_LAYERS          = ("M2", "M7")
TOP_NORTH_PINS      = re.compile(r"^(fab_.*|clk|rst_n)$")
TOP_CHAINS          = {chain: ("clk", 2) for chain in range(8)}
TOP_CHAINS[8]       = ("pclk", 0)
TOP_BANKS           = {"u_bank0": ("R0", "west"), "u_bank1": ("R0", "west"),
                       "u_bank2": ("MY", "east"), "u_bank3": ("MY", "east")}
TOP_PAIRS           = (("u_bank0", "u_bank1"), ("u_bank2", "u_bank3"))

# Placement grid
# Bank placement snaps to the sites and rows, so an edge margin may miss by
# a site and a pair gap may fall short by a row.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TOLERANCE  = 0.01

# Netlist
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
SUPPLY   = ("POWER", "GROUND")


class Layout:
    def __init__(self, def_file, lef_files):
        # The database lives as long as its Tech object, so both are kept.
        self.kit = Tech()
        for lef in lef_files:
            self.kit.readLef(lef)
        self.design = Design(self.kit)
        self.design.readDef(def_file)
        self.block = self.design.getBlock()
        if self.block is None:
            raise ValueError(f"{def_file} holds no design")
        self.tech = self.kit.getDB().getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]
        self.pins = [term for term in self.block.getBTerms() if term.getSigType() not in SUPPLY]

    def box(self, shape):
        return tuple(value / self.dbu for value in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu ** 2

    def edge(self, term):
        if not term.getBPins():
            return "unplaced"
        x0, y0, x1, y1 = self.box(term.getBBox())
        west, south, east, north = self.die
        if x0 <= west:
            return "west"
        if x1 >= east:
            return "east"
        if y0 <= south:
            return "south"
        if y1 >= north:
            return "north"
        return "inside"

    def pin_layers(self):
        return {box.getTechLayer().getName() for term in self.pins for pin in term.getBPins() for box in pin.getBoxes()}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clearance(a, b):
    return max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0.0)


def size(box):
    return box[2] - box[0], box[3] - box[1]


def within(value, band):
    return band[0] <= value <= band[1]


# ----------------------------------------------------------------------------
# Rules of both levels
# ----------------------------------------------------------------------------

def routing_layers(layout, setting, target):
    found = re.fullmatch(r"(M\d+)-(M\d+)", setting.strip())
    if not found:
        return f"flow setting '{setting}' is not a layer range", False
    low, high = (int(name[1:]) for name in target)
    layers = sorted(layout.pin_layers())
    stray = [name for name in layers if not (name.startswith("M") and low <= int(name[1:]) <= high)]
    figure = f"flow {setting}, pins on {' '.join(layers) or 'no layer'} (target {target[0]}-{target[1]})"
    return figure, found.groups() == target and layers and not stray


def scan_loads(net):
    """Scan inputs and scan ports that a net reaches through repeaters."""
    loads = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        loads += [("port", term) for term in net.getBTerms() if term.getName().startswith("scan_out[")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDF") and pin == "SI":
                loads.append(("flop", inst))
            elif master.isBlock() and pin.startswith("scan_in["):
                loads.append(("bank", iterm))
            elif REPEATER.match(master.getName()):
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return loads


def clock_port(iterm):
    """Port that a clock pin is fed from, through clock gates and repeaters."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "none"
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers of {net.getName()}"
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(name):
            net = next(other.getNet() for other in inst.getITerms() if other.isInputSignal())
        else:
            return inst.getName()
    return "a loop"


def walk_chain(layout, chain):
    """Follow scan_in[chain] to its scan_out; return flops, bank chains and clocks."""
    start = layout.block.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        raise ValueError(f"scan_in[{chain}] is missing or open")
    net = start.getNet()
    flops, banks, clocks, visited = [], [], set(), set()
    while True:
        loads = scan_loads(net)
        if len(loads) != 1:
            raise ValueError(f"chain {chain} reaches {len(loads)} scan loads from net {net.getName()}")
        kind, item = loads[0]
        if kind == "port":
            end = item.getName()
            if end != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {end}")
            return flops, banks, clocks
        if kind == "flop":
            if item.getName() in visited:
                raise ValueError(f"chain {chain} loops at {item.getName()}")
            visited.add(item.getName())
            flops.append(item)
            clocks.add(clock_port(item.findITerm("CLK")))
            output = item.findITerm("QN")
        else:
            bank = item.getInst()
            index = item.getMTerm().getName()[len("scan_in"):]
            banks.append(f"{bank.getName()}{index}")
            clocks.add(clock_port(bank.findITerm("clk")))
            output = bank.findITerm(f"scan_out{index}")
        net = output.getNet() if output else None
        if net is None:
            raise ValueError(f"chain {chain} stops at an open scan output after {len(flops)} flip-flops")


def scan_chains(layout, targets):
    flops = {inst.getName() for inst in layout.cells if inst.getMaster().getName().startswith("SDF")}
    covered = set()
    lengths = []
    faults = []
    for chain, (clock, bank_chains) in targets.items():
        try:
            members, banks, clocks = walk_chain(layout, chain)
        except ValueError as error:
            faults.append(str(error))
            lengths.append("-")
            continue
        names = {inst.getName() for inst in members}
        if clocks != {clock}:
            faults.append(f"chain {chain} on {' '.join(sorted(clocks))}")
        if len(banks) != bank_chains:
            faults.append(f"chain {chain} through {len(banks)} bank chains")
        if names & covered:
            faults.append(f"chain {chain} shares flip-flops")
        covered |= names
        lengths.append(f"{len(members)}" + (f"+{len(banks)}b" if banks else ""))
    if covered != flops:
        faults.append(f"{len(flops - covered)} scan flip-flops on no chain")
    figure = f"{len(targets)} chains ({' '.join(lengths)}), {len(covered)} of {len(flops)} flip-flops"
    if faults:
        figure += ": " + ", ".join(faults[:4])
    return figure, not faults and len(flops) > 0


# ----------------------------------------------------------------------------
# Bank rules
# ----------------------------------------------------------------------------

def bank_core(layout, settings):
    core = layout.box(layout.block.getCoreArea())
    width, height = size(core)
    ok = all(abs(value / target - 1.0) <= BANK_CORE_TOLERANCE for value, target in zip((width, height), BANK_CORE))
    return f"{width:.3f} x {height:.3f} um (target {BANK_CORE[0]:g} x {BANK_CORE[1]:g}, " \
           f"within {BANK_CORE_TOLERANCE:.0%})", ok


def bank_utilization(layout, settings):
    """The flow's starting figure, and the placed cells and macros without taps."""
    try:
        start = 100.0 * float(settings.utilization)
    except ValueError:
        return f"flow setting '{settings.utilization}' is not a number", False
    core = layout.box(layout.block.getCoreArea())
    width, height = size(core)
    used = [inst for inst in layout.insts if not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    value = 100.0 * sum(layout.area(inst) for inst in used) / (width * height)
    figure = f"flow start {start:.1f} % (target {BANK_START:g}), placed {value:.1f} % of the core without taps " \
             f"(band {BANK_UTILIZATION[0]:g} to {BANK_UTILIZATION[1]:g})"
    return figure, abs(start - BANK_START) < 0.05 and within(value, BANK_UTILIZATION)


def bank_macros(layout, settings):
    counts = {}
    for inst in layout.macros:
        name = inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
    figure = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"
    return figure, counts == BANK_MACROS


def macro_side(layout, settings):
    """The three macro columns with their channels take under half the core width."""
    core = layout.box(layout.block.getCoreArea())
    limit = core[0] + BANK_MACRO_SHARE * (core[2] - core[0])
    edges = [layout.box(inst.getBBox())[2] for inst in layout.macros]
    if not edges:
        return "no macros", False
    return f"easternmost macro edge at {max(edges):.3f} um, limit {limit:.3f} um " \
           f"({BANK_MACRO_SHARE:.0%} of the core from the west)", max(edges) <= limit


def macro_pins(layout, settings):
    depths = []
    for inst in layout.macros:
        east = layout.box(inst.getBBox())[2]
        for iterm in inst.getITerms():
            if iterm.getSigType() not in SUPPLY:
                x0, _, x1, _ = layout.box(iterm.getBBox())
                depths.append(east - (x0 + x1) / 2)
    if not depths:
        return "no macro signal pins", False
    figure = f"{len(depths)} signal pins, farthest {max(depths):.3f} um from the east edge " \
             f"(at most {BANK_MACRO_PIN_EDGE:g})"
    return figure, max(depths) <= BANK_MACRO_PIN_EDGE


def stencil_column(layout, settings):
    boxes = sorted(layout.box(inst.getBBox()) for inst in layout.macros
                   if inst.getMaster().getName() == BANK_STENCIL_MACRO)
    if len(boxes) != 2:
        return f"{len(boxes)} stencil macros", False
    offset = abs(boxes[0][0] - boxes[1][0])
    return f"west edges {offset:.3f} um apart, {'overlapping' if overlap(*boxes) else 'clear'}", \
        offset <= TOLERANCE and not overlap(*boxes)


def keep_outs(layout, target):
    """Each macro needs a margin free of rows, unless a halo or placement blockage holds one."""
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    blockages = [layout.box(blockage.getBBox()) for blockage in layout.block.getBlockages()]
    if not rows or not layout.macros:
        return f"{len(rows)} rows, {len(layout.macros)} macros", False
    margins = {}
    for inst in layout.macros:
        box = layout.box(inst.getBBox())
        margin = min(clearance(box, row) for row in rows)
        halo = inst.getHalo()
        if halo is not None:
            margin = max(margin, min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) / layout.dbu)
        if any(contains(blockage, grow(box, target)) for blockage in blockages):
            margin = max(margin, target)
        margins[inst.getName()] = margin
    name = min(margins, key=margins.get)
    return f"narrowest {margins[name]:.3f} um at {name} (at least {target:g})", margins[name] >= target - TOLERANCE


def bank_keep_outs(layout, settings):
    return keep_outs(layout, BANK_KEEP_OUT)


def bank_pins(layout, settings):
    top = layout.die[3]
    east = [term for term in layout.pins if layout.edge(term) == "east"]
    figure = f"{len(east)} of {len(layout.pins)} pins on the east edge"
    if not east:
        return figure, False
    depth = top - min(layout.box(term.getBBox())[1] for term in east)
    figure += f", lowest {depth:.3f} um below the top (within {BANK_PIN_BAND:g})"
    return figure, len(east) == len(layout.pins) and depth <= BANK_PIN_BAND


def bank_layers(layout, settings):
    return routing_layers(layout, settings.layers, BANK_LAYERS)


def bank_scan(layout, settings):
    return scan_chains(layout, BANK_CHAINS)


# ----------------------------------------------------------------------------
# Top rules
# ----------------------------------------------------------------------------

def notch(layout):
    west, south, east, _ = layout.die
    width, height = TOP_NOTCH
    middle = (west + east) / 2
    return (middle - width / 2, south, middle + width / 2, south + height)


def banks(layout):
    found = {inst.getName(): inst for inst in layout.macros}
    missing = [name for name in TOP_BANKS if name not in found]
    if missing:
        raise ValueError(f"no instance {' '.join(missing)}")
    return {name: layout.box(found[name].getBBox()) for name in TOP_BANKS}


def top_die(layout, settings):
    width, height = size(layout.die)
    ok = abs(width - TOP_DIE[0]) <= TOLERANCE and abs(height - TOP_DIE[1]) <= TOLERANCE
    return f"{width:.3f} x {height:.3f} um (target {TOP_DIE[0]:g} x {TOP_DIE[1]:g})", ok


def bank_placement(layout, settings):
    boxes = banks(layout)
    found = {inst.getName(): inst for inst in layout.macros}
    faults = []
    for name, (orientation, side) in TOP_BANKS.items():
        box = boxes[name]
        margin = box[0] - layout.die[0] if side == "west" else layout.die[2] - box[2]
        if found[name].getOrient() != orientation:
            faults.append(f"{name} {found[name].getOrient()}")
        if abs(margin - TOP_EDGE_MARGIN) > SITE_WIDTH:
            faults.append(f"{name} {margin:.3f} um from the {side} edge")
    for north, south in TOP_PAIRS:
        if boxes[north][1] <= boxes[south][1]:
            faults.append(f"{north} south of {south}")
    figure = ", ".join(faults) if faults else \
        f"u_bank0 and u_bank1 R0 and u_bank2 and u_bank3 MY, {TOP_EDGE_MARGIN:g} um from the edges"
    return figure, not faults


def bank_channels(layout, settings):
    boxes = banks(layout)
    gaps = [boxes[north][1] - boxes[south][3] for north, south in TOP_PAIRS]
    figure = f"pair gaps {gaps[0]:.3f} and {gaps[1]:.3f} um (target {TOP_PAIR_GAP:g} less at most a row)"
    return figure, all(TOP_PAIR_GAP - ROW_HEIGHT <= gap <= TOP_PAIR_GAP + TOLERANCE for gap in gaps)


def notch_cells(layout, settings):
    area = notch(layout)
    inside = [inst.getName() for inst in layout.insts if overlap(layout.box(inst.getBBox()), area)]
    figure = f"{len(inside)} placed in the notch ({area[0]:.3f} to {area[2]:.3f} um, up to {area[3]:.3f} um)"
    if inside:
        figure += f", first {inside[0]}"
    return figure, not inside


def notch_blockages(layout, settings):
    area = notch(layout)
    placement = any(contains(layout.box(blockage.getBBox()), area) for blockage in layout.block.getBlockages())
    layers = [layer.getName() for layer in layout.tech.getLayers() if layer.getType() == "ROUTING"]
    held = set()
    for obstruction in layout.block.getObstructions():
        box = obstruction.getBBox()
        if contains(layout.box(box), area):
            held.add(box.getTechLayer().getName())
    open_layers = [name for name in layers if name not in held]
    figure = f"placement {'held' if placement else 'open'}, {len(layers) - len(open_layers)} of {len(layers)} " \
             f"routing layers held"
    if open_layers:
        figure += f", open on {' '.join(open_layers)}"
    return figure, placement and layers and not open_layers


def notch_grid(layout, settings):
    area = notch(layout)
    shapes = []
    for net in layout.block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlap(layout.box(wire), area):
                    shapes.append(net.getName())
    return f"{len(shapes)} supply shapes in the notch", not shapes


def top_keep_outs(layout, settings):
    return keep_outs(layout, TOP_KEEP_OUT)


def top_pin_edges(layout, settings):
    edges = {}
    for term in layout.pins:
        edges.setdefault(layout.edge(term), []).append(term.getName())
    wrong = edges.get("east", []) + edges.get("south", []) + edges.get("inside", [])
    figure = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(edges.items())) or "no pins"
    if wrong:
        figure += f", first stray {wrong[0]}"
    return figure, layout.pins and not wrong


def north_pins(layout, settings):
    boxes = banks(layout)
    spine = (max(boxes["u_bank0"][2], boxes["u_bank1"][2]), min(boxes["u_bank2"][0], boxes["u_bank3"][0]))
    expected = [term for term in layout.pins if TOP_NORTH_PINS.match(term.getName())]
    placed = [term for term in expected if layout.edge(term) == "north"
              and spine[0] <= layout.box(term.getBBox())[0] and layout.box(term.getBBox())[2] <= spine[1]]
    figure = f"{len(placed)} of {len(expected)} fabric and core clock pins on the north edge over the spine " \
             f"({spine[0]:.3f} to {spine[1]:.3f} um)"
    return figure, expected and len(placed) == len(expected)


def west_pins(layout, settings):
    boxes = banks(layout)
    mouth = (boxes["u_bank1"][3], boxes["u_bank0"][1])
    expected = [term for term in layout.pins if not TOP_NORTH_PINS.match(term.getName())]
    placed = [term for term in expected if layout.edge(term) == "west"
              and mouth[0] <= layout.box(term.getBBox())[1] and layout.box(term.getBBox())[3] <= mouth[1]]
    figure = f"{len(placed)} of {len(expected)} other pins on the west edge in the channel mouth " \
             f"({mouth[0]:.3f} to {mouth[1]:.3f} um)"
    return figure, expected and len(placed) == len(expected)


def top_utilization(layout, settings):
    """Banks count whole, as macros, over the die less the notch and over the outline."""
    # Filler and decap cells are left out, so that a routed DEF gives the
    # figure of its placement and repair.
    used = sum(layout.area(inst) for inst in layout.insts
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    width, height = size(layout.die)
    notch_width, notch_height = TOP_NOTCH
    open_area = 100.0 * used / (width * height - notch_width * notch_height)
    box_area = 100.0 * used / (width * height)
    figure = f"{open_area:.1f} % of the die less the notch (band {TOP_UTILIZATION[0]:g} to " \
             f"{TOP_UTILIZATION[1]:g}), {box_area:.1f} % of the outline"
    return figure, within(open_area, TOP_UTILIZATION)


def top_layers(layout, settings):
    return routing_layers(layout, settings.layers, TOP_LAYERS)


def top_scan(layout, settings):
    return scan_chains(layout, TOP_CHAINS)


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
LEVELS = {
    "bank": ("zrop_bank", [
        ("core outline", bank_core),
        ("utilization", bank_utilization),
        ("macros", bank_macros),
        ("macro side", macro_side),
        ("macro pin edges", macro_pins),
        ("stencil column", stencil_column),
        ("keep-outs", bank_keep_outs),
        ("pin sides", bank_pins),
        ("routing layers", bank_layers),
        ("scan chains", bank_scan),
    ]),
    "top": ("zrop", [
        ("die outline", top_die),
        ("bank placement", bank_placement),
        ("bank channels", bank_channels),
        ("keep-outs", top_keep_outs),
        ("notch cells", notch_cells),
        ("notch blockages", notch_blockages),
        ("notch grid", notch_grid),
        ("pin sides", top_pin_edges),
        ("north pins", north_pins),
        ("west pins", west_pins),
        ("utilization", top_utilization),
        ("routing layers", top_layers),
        ("scan chains", top_scan),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", default="", help="the flow's signal routing layers, for example M2-M6")
    parser.add_argument("--utilization", default="", help="the flow's starting utilization, for example 0.53")
    settings = parser.parse_args()
    design, rules = LEVELS[settings.level]

    # Design
    missing = [path for path in [settings.def_file, *map(Path, settings.lef)] if not path.is_file()]
    if missing:
        print(f"FAIL  {'input':<16}  {' '.join(map(str, missing))} not found")
        return 1
    try:
        layout = Layout(str(settings.def_file), settings.lef)
    except Exception as error:
        print(f"FAIL  {'input':<16}  could not read {settings.def_file}: {error}")
        return 1
    if layout.block.getName() != design:
        print(f"FAIL  {'input':<16}  design {layout.block.getName()}, expected {design}")
        return 1
    print(f"{design} from {settings.def_file}")

    # Rules
    failures = 0
    for name, rule in rules:
        try:
            figure, ok = rule(layout, settings)
        except Exception as error:
            figure, ok = f"could not measure: {error}", False
        ok = bool(ok)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16}  {figure}")
    print(f"{design}: {len(rules) - failures} of {len(rules)} rules pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
