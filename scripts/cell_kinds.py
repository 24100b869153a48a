#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : placed cells by kind against the synthesized netlist
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bank_latency import NetlistError, read_lef, read_verilog  # noqa: E402

KINDS = [
    "logic",
    "logic rebuilt by repair",
    "tie cells",
    "spare cells",
    "flip-flops",
    "clock gates",
    "clock tree buffers",
    "hold buffers",
    "setup and slew buffers",
    "port buffers",
    "taps",
    "end caps",
    "fill and decap",
    "SRAM macros",
    "bank instances",
    "ECO cells",
]
PHYSICAL = {"taps", "end caps", "fill and decap", "SRAM macros", "bank instances"}

# Names that the router gives the cells it inserts, by kind
INSERTED = [
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(clkbuf_\w+|clkload\d+|macro_clock\d*)$"), "clock tree buffers"),
    (re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|split)\d+$"), "setup and slew buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^remap\d+$"), "logic rebuilt by repair"),
]
BUFFER_KINDS = {"hold buffers", "clock tree buffers", "setup and slew buffers", "port buffers"}
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE = "spare_"

# Repair buffers by what their buffer tree serves
REPAIR_KINDS = ("hold buffers", "setup and slew buffers")
SERVICES = ("scan", "bank buses", "SRAM inputs", "ports", "clock tree", "other logic")
CLOCK_PORTS = ("clk", "pclk")


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------
def read_sizes(paths):
    """Return {master: (area um2, is block)}."""
    sizes = {}
    for path in paths:
        master = None
        block = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, block = words[1], False
                elif master is None:
                    continue
                elif words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sizes[master] = (float(words[1]) * float(words[3]), block)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    if master not in sizes:
                        raise LayoutError(f"{path}: {master} has no SIZE")
                    sizes[master] = (sizes[master][0], block)
                    master = None
    return sizes


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def read_components(path):
    """Return [(instance, master)] of the DEF's COMPONENTS section."""
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no COMPONENTS section")
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: cannot read component '{statement.strip()[:60]}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != int(match.group(1)):
        raise LayoutError(f"{path}: {len(components)} components read, {match.group(1)} declared")
    return components


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NET_HEAD = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", re.M)


def section(text, path, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_nets(path):
    """Return {port: direction} and [(net, [(instance or PIN, pin)])] of the DEF's PINS and NETS."""
    with open(path) as layout:
        text = layout.read()
    declared, body = section(text, path, "PINS")
    ports = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or "DIRECTION" not in words:
            raise LayoutError(f"{path}: cannot read pin '{statement.strip()[:60]}'")
        ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1].lower()
    if len(ports) != declared:
        raise LayoutError(f"{path}: {len(ports)} pins read, {declared} declared")

    # Only the connections after each net's name are read, never its wires.
    declared, body = section(text, path, "NETS")
    nets = []
    for match in NET_HEAD.finditer(body):
        connections = [(owner.replace("\\", ""), pin.replace("\\", ""))
                       for owner, pin in CONNECTION.findall(match.group(2))]
        nets.append((match.group(1).replace("\\", ""), connections))
    if len(nets) != declared:
        raise LayoutError(f"{path}: {len(nets)} nets read, {declared} declared")
    return ports, nets


# ----------------------------------------------------------------------------
# Repair buffers by service
# ----------------------------------------------------------------------------
class Connectivity:
    def __init__(self, components, kinds, ports, nets, pins):
        self.master = dict(components)
        self.kinds = kinds
        self.pins = pins
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_net = {}
        self.output_nets = collections.defaultdict(list)
        for net, connections in nets:
            for owner, pin in connections:
                if owner == "PIN":
                    if ports.get(pin) == "output":
                        self.loads[net].append(("port", pin))
                    else:
                        self.driver[net] = ("port", pin)
                    continue
                if owner not in self.master:
                    raise LayoutError(f"net {net} connects {owner}, which is no component")
                direction = self.direction(owner, pin)
                if direction == "output":
                    self.driver[net] = (owner, pin)
                    self.output_nets[owner].append(net)
                else:
                    self.loads[net].append((owner, pin))
                    self.input_net[owner] = net
        self.sink_memo = {}

    def direction(self, owner, pin):
        directions = self.pins.get(self.master[owner], {}).get("pins", {})
        if pin not in directions:
            raise LayoutError(f"{owner} ({self.master[owner]}) has no pin {pin}")
        return directions[pin]

    def through(self, owner):
        """Cells that the walk passes: buffers that repair, the clock tree or the ports added."""
        return self.kinds.get(owner) in BUFFER_KINDS

    def load_service(self, owner, pin):
        if owner == "port":
            return "scan" if pin.startswith("scan_out") else "ports"
        master = self.master[owner]
        if pin in ("CLK", "clk"):
            return "clock tree"
        if self.pins[master]["block"]:
            if master.startswith("fakeram"):
                return "SRAM inputs"
            return "scan" if pin.startswith("scan_in") or pin == "scan_en" else "bank buses"
        if (SEQUENTIAL.match(master) or master.startswith("ICG")) and pin in ("SE", "SI"):
            return "scan"
        return "other logic"

    def root_service(self, net):
        for _ in range(10000):
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                return "other logic"
            if owner == "port":
                return "clock tree" if pin in CLOCK_PORTS else "ports"
            if self.kinds.get(owner) in ("clock tree buffers", "clock gates"):
                return "clock tree"
            if self.pins[self.master[owner]]["block"] and not self.master[owner].startswith("fakeram"):
                return "bank buses"
            if not self.through(owner) or owner not in self.input_net:
                return "other logic"
            net = self.input_net[owner]
        raise LayoutError(f"buffers loop back to net {net}")

    def sinks(self, net):
        """Services of the loads that a net reaches through buffers."""
        pending = [(net, False)]
        while pending:
            current, expanded = pending.pop()
            if current in self.sink_memo:
                continue
            buffers = [owner for owner, _ in self.loads[current] if owner != "port" and self.through(owner)]
            if not expanded:
                pending.append((current, True))
                pending += [(out, False) for owner in buffers for out in self.output_nets[owner]
                            if out not in self.sink_memo]
                continue
            found = set()
            for owner, pin in self.loads[current]:
                if owner != "port" and self.through(owner):
                    for out in self.output_nets[owner]:
                        found |= self.sink_memo.get(out, set())
                else:
                    found.add(self.load_service(owner, pin))
            self.sink_memo[current] = frozenset(found)
        return self.sink_memo[net]

    # A buffer serves scan when scan pins and ports are all that it reaches.
    # Otherwise the clock tree, a bank pin and a top port at either end of
    # its tree take it, in that order.
    def service(self, owner):
        sinks = set()
        for net in self.output_nets[owner]:
            sinks |= self.sinks(net)
        root = self.root_service(self.input_net[owner]) if owner in self.input_net else "other logic"
        if sinks and sinks <= {"scan"}:
            return "scan"
        if "clock tree" in sinks or root == "clock tree":
            return "clock tree"
        if "bank buses" in sinks or root == "bank buses":
            return "bank buses"
        if "SRAM inputs" in sinks:
            return "SRAM inputs"
        if "ports" in sinks or root == "ports":
            return "ports"
        return "other logic"


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------
def master_kind(master, sizes):
    if sizes[master][1]:
        return "SRAM macros" if master.startswith("fakeram") else "bank instances"
    if master.startswith("ICG"):
        return "clock gates"
    if SEQUENTIAL.match(master):
        return "flip-flops"
    if TIE.match(master):
        return "tie cells"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        raise LayoutError(f"{master} is a physical cell in the synthesized netlist")
    return "logic"


def placed_kind(name, master, synthesized, sizes, eco_cells):
    if name in eco_cells:
        if eco_cells[name] != master:
            raise LayoutError(f"{name} is placed as {master}, but the ECO added it as {eco_cells[name]}")
        return "ECO cells"
    if name.startswith(SPARE) and not sizes[master][1]:
        return "spare cells"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        if name.startswith("TAP_"):
            return "taps"
        if name.startswith("PHY_EDGE_ROW"):
            return "end caps"
        raise LayoutError(f"{name} ({master}) is a tap cell of no known row")
    if name in synthesized:
        return master_kind(master, sizes)
    for pattern, kind in INSERTED:
        if pattern.match(name):
            if kind in BUFFER_KINDS and not BUFFER_MASTER.match(master):
                raise LayoutError(f"{name} is named as {kind} but is a {master}")
            return kind
    # Tie cells that repair splits off keep the name of a load with a count
    stem = re.sub(r"_\d+$", "", name)
    if TIE.match(master) and stem != name and stem in synthesized:
        return "tie cells"
    raise LayoutError(f"{name} ({master}) is neither synthesized nor of a known inserted kind")


# The ECO stage lists the cells that it added, one a line after a header,
# with the instance first and its cell second.
def read_eco_cells(path):
    cells = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("instance"):
        raise LayoutError(f"{path}: no header line of the ECO's cells")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4:
            raise LayoutError(f"{path}: unreadable line: {line}")
        cells[words[0]] = words[1]
    if not cells:
        raise LayoutError(f"{path}: the ECO lists no cell")
    return cells


def count(level, def_path, netlist_path, lef_paths, eco_cells, split):
    sizes = read_sizes(lef_paths)
    modules = read_verilog([netlist_path])
    if level not in modules:
        raise NetlistError(f"{netlist_path} defines no {level}")

    synthesized = {}
    synth_counts = collections.Counter()
    for master, name, _ in modules[level].instances:
        if master not in sizes:
            raise LayoutError(f"{netlist_path}: {name} is of {master}, which no LEF defines")
        synthesized[name] = master
        synth_counts[master_kind(master, sizes)] += 1

    placed_counts = collections.Counter()
    areas = collections.Counter()
    components = read_components(def_path)
    kinds = {}
    for name, master in components:
        if master not in sizes:
            raise LayoutError(f"{def_path}: {name} is of {master}, which no LEF defines")
        kind = placed_kind(name, master, synthesized, sizes, eco_cells)
        kinds[name] = kind
        placed_counts[kind] += 1
        areas[kind] += sizes[master][0]
    if placed_counts["ECO cells"] != len(eco_cells):
        raise LayoutError(f"{def_path} holds {placed_counts['ECO cells']} of the ECO's {len(eco_cells)} cells")

    if split:
        ports, nets = read_nets(def_path)
        try:
            connectivity = Connectivity(components, kinds, ports, nets, read_lef(lef_paths))
        except LayoutError as error:
            raise LayoutError(f"{def_path}: {error}")
        for name, master in components:
            if kinds[name] in REPAIR_KINDS:
                key = (kinds[name], connectivity.service(name))
                placed_counts[key] += 1
                areas[key] += sizes[master][0]
    return synth_counts, placed_counts, areas


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def print_table(level, synth_counts, placed_counts, areas, split):
    print(f"{level}")
    print(f"{'kind':<26} {'synthesized':>11} {'placed':>8} {'added':>8} {'area um2':>10}")
    for kind in KINDS:
        added = placed_counts[kind] - synth_counts[kind]
        print(f"{kind:<26} {synth_counts[kind]:>11} {placed_counts[kind]:>8} {added:>+8} {areas[kind]:>10.1f}")
        if split and kind in REPAIR_KINDS:
            for service in SERVICES:
                key = (kind, service)
                print(f"{'  for ' + service:<26} {0:>11} {placed_counts[key]:>8} {placed_counts[key]:>+8} "
                      f"{areas[key]:>10.1f}")
    cells = [kind for kind in KINDS if kind not in PHYSICAL]
    synth_total = sum(synth_counts[kind] for kind in cells)
    placed_total = sum(placed_counts[kind] for kind in cells)
    area_total = sum(areas[kind] for kind in cells)
    print(f"{'standard cells':<26} {synth_total:>11} {placed_total:>8} {placed_total - synth_total:>+8} "
          f"{area_total:>10.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="module name of the level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--eco-cells", help="the ECO stage's list of added cells")
    parser.add_argument("--split", action="store_true",
                        help="split the repair buffers by what they serve, from the DEF's nets")
    arguments = parser.parse_args()

    try:
        eco_cells = read_eco_cells(arguments.eco_cells) if arguments.eco_cells else {}
        synth_counts, placed_counts, areas = count(arguments.level, arguments.def_path, arguments.netlist,
                                                   arguments.lef, eco_cells, arguments.split)
    except (OSError, NetlistError, LayoutError) as error:
        print(f"cell kinds: FAIL, {error}")
        return 1

    print_table(arguments.level, synth_counts, placed_counts, areas, arguments.split)
    print(f"cell kinds: PASS, {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
