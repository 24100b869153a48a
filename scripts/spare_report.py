#!/usr/bin/env python3
# ============================================================================
# spare_report.py : spare cells of a final layout and their reach
# ============================================================================

import argparse
import math
import mmap
import re
import sys
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import BANK_CHAINS, TOP_CHAINS, scan_loads, walk_chain  # noqa: E402

# ----------------------------------------------------------------------------
# Spare modules
# ----------------------------------------------------------------------------
FLAVOUR = "_ASAP7_75t_R"
MASTERS = {
    "inv":   "INVx1",
    "nand2": "NAND2x1",
    "nor2":  "NOR2x1",
    "aoi21": "AOI21x1",
    "oai21": "OAI21x1",
    "aoi22": "AOI22x1",
    "xor2":  "XOR2x2",
    "buf":   "BUFx2",
    "dff":   "SDFHx1",
    "tiehi": "TIEHIx1",
    "tielo": "TIELOx1",
}
GATES     = ("inv", "nand2", "nor2", "aoi21", "oai21", "aoi22", "xor2", "buf")
TIE_LOW   = {"inv", "nor2", "xor2", "buf", "dff"}
TIE_PINS  = {"tiehi": "H", "tielo": "L"}
SPARE     = re.compile(r"^spare_(?P<domain>[a-z]+)_(?P<number>\d{2})_(?P<member>\w+)$")
MEMBER    = re.compile(r"^(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")


class Level:
    def __init__(self, name, domains, module, reach, gates, flops, modules, chains):
        self.name = name
        self.domains = domains
        self.module = module
        self.reach = reach
        self.gates = gates
        self.flops = flops
        self.modules = modules
        self.chains = chains


LEVELS = {
    "zrop": Level("spine", ("clk", "pclk"),
                  {"inv": 3, "nand2": 2, "nor2": 3, "aoi21": 1, "oai21": 1, "aoi22": 1, "xor2": 1, "buf": 1,
                   "dff": 3},
                  reach=30.0, gates=8, flops=3, modules=2, chains=TOP_CHAINS),
    "zrop_bank": Level("bank", ("clk",),
                       {"inv": 3, "nand2": 1, "nor2": 3, "aoi21": 2, "aoi22": 1, "xor2": 1, "dff": 2},
                       reach=20.0, gates=4, flops=2, modules=1, chains=BANK_CHAINS),
}
SHARE_LIMIT = 0.02
PCLK_PORTS  = re.compile(r"^(apb_.*|scan_out\[8\])$")
SCAN_ENABLE = "scan_en"
WORST       = 10
SHORT_NAMES = 20
ROLE_FIELDS = ("spare", "cell", "role", "distance_um", "joins")

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
PHYSICAL   = ("TAPCELL", "FILLER", "DECAP")
REPEATER   = re.compile(r"^(BUF|INV|HB|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
SUPPLY     = ("POWER", "GROUND")
SECTIONS   = ("DESIGN", "DIEAREA", "PINS", "COMPONENTS", "NETS")

# Scan inputs, scan enables and asynchronous sets and resets are not data,
# so the scan enable tree and the raw reset nets take no domain from them.
NOT_DATA      = {"CLK", "SE", "SI", "SETN", "RESETN"}
BANK_NOT_DATA = re.compile(r"^(clk|scan_en|scan_in\[\d+\])$")


class ReadError(Exception):
    pass


class Node:
    __slots__ = ("name", "master", "block", "register", "x", "y", "placed", "inputs", "outputs", "inst")

    def __init__(self, name, master, block, x, y, placed):
        self.name = name
        self.master = master
        self.block = block
        self.register = block or bool(SEQUENTIAL.match(master))
        self.x = x
        self.y = y
        self.placed = placed
        self.inputs = []
        self.outputs = []
        self.inst = None


class Net:
    __slots__ = ("name", "drivers", "loads", "ports")

    def __init__(self, name):
        self.name = name
        self.drivers = []
        self.loads = []
        self.ports = []


def declared_sections(path):
    with open(path, "rb") as layout:
        if layout.seek(0, 2) == 0:
            raise ReadError(f"{path} is empty")
        with mmap.mmap(layout.fileno(), 0, access=mmap.ACCESS_READ) as text:
            counts = {}
            for section in SECTIONS:
                found = re.search(rb"^\s*" + section.encode() + rb"\s+(\S+)", text, re.M)
                if not found:
                    raise ReadError(f"{path} has no {section} section")
                counts[section] = found.group(1).decode()
            if not re.search(rb"^\s*END\s+DESIGN", text, re.M):
                raise ReadError(f"{path} has no END DESIGN")
    return counts


class Layout:
    def __init__(self, def_path, lef_paths):
        sections = declared_sections(def_path)

        # The database lives as long as its Tech object, so both are kept.
        self.kit = Tech()
        for lef in lef_paths:
            self.kit.readLef(str(lef))
        self.design = Design(self.kit)
        self.design.readDef(str(def_path))
        self.block = self.design.getBlock()
        if self.block is None:
            raise ReadError(f"{def_path} holds no design")
        self.name = self.block.getName()
        self.dbu = self.block.getDbUnitsPerMicron()
        insts = self.block.getInsts()
        if len(insts) != int(sections["COMPONENTS"]):
            raise ReadError(f"{def_path}: {len(insts)} components read, {sections['COMPONENTS']} declared")

        # Instances
        self.physical = 0
        self.nodes = []
        index = {}
        for inst in insts:
            master = inst.getMaster()
            name = master.getName()
            if not master.isBlock() and name.startswith(PHYSICAL):
                self.physical += 1
                continue
            box = inst.getBBox()
            node = Node(inst.getName(), name, master.isBlock(), (box.xMin() + box.xMax()) / 2 / self.dbu,
                        (box.yMin() + box.yMax()) / 2 / self.dbu, inst.isPlaced())
            if node.name.startswith("spare_"):
                node.inst = inst
            index[inst.getId()] = len(self.nodes)
            self.nodes.append(node)

        # Signal nets
        self.nets = []
        self.ports = {}
        net_index = {}
        for net in self.block.getNets():
            if net.getSigType() in SUPPLY:
                continue
            number = len(self.nets)
            record = Net(net.getName())
            net_index[net.getId()] = number
            for iterm in net.getITerms():
                position = index.get(iterm.getInst().getId())
                if position is None:
                    continue
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    record.drivers.append((position, pin))
                    self.nodes[position].outputs.append((pin, number))
                elif iterm.isInputSignal():
                    record.loads.append((position, pin))
                    self.nodes[position].inputs.append((pin, number))
            for bterm in net.getBTerms():
                record.ports.append((bterm.getName(), bterm.getIoType()))
                self.ports[bterm.getName()] = (number, bterm.getIoType())
            self.nets.append(record)
        self.net_index = net_index

    def pins_of(self, node):
        """Every signal pin of a spare cell, connected or not: {pin: (direction, net or None)}."""
        pins = {}
        for iterm in node.inst.getITerms():
            if iterm.getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            direction = "output" if iterm.isOutputSignal() else "input"
            pins[iterm.getMTerm().getName()] = (direction, None if net is None else self.net_index.get(net.getId()))
        return pins


# ----------------------------------------------------------------------------
# Clock and scan enable trees
# ----------------------------------------------------------------------------
def clock_trees(layout, domains, faults):
    """Return {net: domain} of the clock nets and the set of clock tree cells."""
    clock_of = {}
    tree = set()
    for domain in domains:
        if domain not in layout.ports:
            faults.append(f"no port {domain}")
            continue
        stack = [layout.ports[domain][0]]
        while stack:
            net = stack.pop()
            if net in clock_of:
                if clock_of[net] != domain:
                    faults.append(f"clock net {layout.nets[net].name} is on both {clock_of[net]} and {domain}")
                continue
            clock_of[net] = domain
            for position, pin in layout.nets[net].loads:
                node = layout.nodes[position]
                if node.block:
                    continue
                if node.master.startswith("ICG") and pin == "CLK" or REPEATER.match(node.master):
                    tree.add(position)
                    stack += [out for _, out in node.outputs]
    for position, node in enumerate(layout.nodes):
        if node.master.startswith("ICG"):
            tree.add(position)
    return clock_of, tree


def source_port(layout, net):
    """Port behind a net through buffers and inverters, or a reason why there is none."""
    for _ in range(256):
        record = layout.nets[net]
        if record.ports:
            return record.ports[0][0]
        if len(record.drivers) != 1:
            return f"{len(record.drivers)} drivers of {record.name}"
        node = layout.nodes[record.drivers[0][0]]
        inputs = [net for _, net in node.inputs]
        if not REPEATER.match(node.master) or len(inputs) != 1:
            return node.name
        net = inputs[0]
    return "a loop"


# ----------------------------------------------------------------------------
# Clock domains of the logic
# ----------------------------------------------------------------------------
def clock_domains(layout, level, clock_of, tree, faults):
    """Return a domain mask of every node, one bit a domain in the level's order, 0 where none is reached."""
    bits = {domain: 1 << number for number, domain in enumerate(level.domains)}
    masks = [0] * len(layout.nodes)
    if len(level.domains) == 1:
        return [bits[level.domains[0]]] * len(layout.nodes)

    # Cone sources
    starts = {bit: [] for bit in bits.values()}
    untraced = []
    for position, node in enumerate(layout.nodes):
        if not node.register:
            continue
        if node.block:
            bit = bits["clk"]
            data = [net for pin, net in node.inputs if not BANK_NOT_DATA.match(pin)]
        else:
            clock = next((net for pin, net in node.inputs if pin == "CLK"), None)
            if clock is None or clock not in clock_of:
                untraced.append(node.name)
                continue
            bit = bits[clock_of[clock]]
            data = [net for pin, net in node.inputs if pin not in NOT_DATA]
        masks[position] |= bit
        starts[bit] += [net for net in data if net not in clock_of]
    for name, (net, direction) in layout.ports.items():
        if direction == "OUTPUT":
            starts[bits["pclk" if PCLK_PORTS.match(name) else "clk"]].append(net)
    if untraced:
        faults.append(f"{len(untraced)} registers clocked from no clock port, first {untraced[0]}")

    # Backward cones through everything but registers and the clock tree
    for bit, stack in starts.items():
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for position, _ in layout.nets[net].drivers:
                node = layout.nodes[position]
                if node.register or position in tree or masks[position] & bit:
                    continue
                masks[position] |= bit
                stack += [net for _, net in node.inputs]
    return masks


# ----------------------------------------------------------------------------
# Spare modules and their connections
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name, domain):
        self.name = name
        self.domain = domain
        self.members = {}
        self.ties = {}

    def cells(self):
        return [position for kind in self.members.values() for position in kind.values()] + list(self.ties.values())


def find_modules(layout, level, faults):
    modules = {}
    spares = set()
    for position, node in enumerate(layout.nodes):
        if not node.name.startswith("spare_") or node.block:
            continue
        spares.add(position)
        found = SPARE.match(node.name)
        if not found:
            faults.append(f"{node.name} is named after no spare module")
            continue
        domain, member = found.group("domain"), found.group("member")
        module_name = f"spare_{domain}_{found.group('number')}"
        if domain not in level.domains:
            faults.append(f"{node.name} is of domain {domain}, not one of the {level.name}'s")
            continue
        module = modules.setdefault(module_name, Module(module_name, domain))
        kind = member if member in TIE_PINS else None
        if kind:
            if kind in module.ties:
                faults.append(f"{module_name} has two {kind} cells")
            module.ties[kind] = position
        else:
            parts = MEMBER.match(member)
            kind = parts.group("kind") if parts else member
            if not parts or kind not in level.module:
                faults.append(f"{node.name} is of no {level.name} spare kind")
                continue
            module.members.setdefault(kind, {})[int(parts.group("index"))] = position
        if node.master != MASTERS[kind] + FLAVOUR:
            faults.append(f"{node.name} is a {node.master}, not a {MASTERS[kind]}{FLAVOUR}")

    for module in modules.values():
        short = []
        for kind, expected in level.module.items():
            indices = sorted(module.members.get(kind, {}))
            if indices != list(range(expected)):
                short.append(f"{len(indices)} of {expected} {kind}")
        short += [f"no {kind}" for kind in TIE_PINS if kind not in module.ties]
        if short:
            faults.append(f"{module.name} is incomplete: {', '.join(short)}")
    return modules, spares


def tie_nets(layout):
    """Nets driven by a tie cell, spare or not."""
    return {net for node in layout.nodes if node.master.startswith("TIE") for _, net in node.outputs}


def chain_members(layout, level, faults):
    """{flip-flop name: (chain, clock)} over the level's scan chains."""
    members = {}
    for chain, (clock, _) in level.chains.items():
        try:
            flops, _, _ = walk_chain(layout, chain)
        except ValueError as error:
            faults.append(f"scan chain {chain} cannot be followed: {error}")
            continue
        for inst in flops:
            members[inst.getName()] = (chain, clock)
    return members


def check_connections(layout, level, modules, clock_of, faults, eco=False):
    """Return the positions of used spares, and add a fault for each bad connection.

    On an ECO'd layout a spare is also used when an input leaves its module's
    tie nets, and then takes any constant from those nets alone.
    """
    used = set()
    ties = tie_nets(layout)
    flops = [position for module in modules.values() for position in module.members.get("dff", {}).values()]
    chained = chain_members(layout, level, faults) if flops else {}

    for module in modules.values():
        tie = {}
        for kind, position in module.ties.items():
            _, net = layout.pins_of(layout.nodes[position]).get(TIE_PINS[kind], (None, None))
            if net is None:
                faults.append(f"{layout.nodes[position].name} drives no net")
            tie[kind] = net
        own = {net for net in tie.values() if net is not None}

        for kind, members in module.members.items():
            for position in members.values():
                node = layout.nodes[position]
                pins = layout.pins_of(node)
                expected = tie.get("tielo" if kind in TIE_LOW else "tiehi")
                if kind == "dff":
                    used |= check_flop(layout, module, node, position, pins, tie, ties, clock_of, chained, faults,
                                       eco)
                    continue
                outputs = [net for direction, net in pins.values() if direction == "output" and net is not None]
                inputs = [(pin, net) for pin, (direction, net) in sorted(pins.items()) if direction == "input"]
                if any(layout.nets[net].ports or len(layout.nets[net].loads) for net in outputs) or \
                        eco and any(net is not None and net not in own for _, net in inputs):
                    used.add(position)
                    if eco:
                        for pin, net in inputs:
                            check_held(layout, module, f"{node.name}/{pin}", net, own, ties, faults)
                    continue
                for pin, net in inputs:
                    if net is None:
                        faults.append(f"{node.name}/{pin} floats")
                    elif expected is None or net != expected:
                        faults.append(f"{node.name}/{pin} is tied to {layout.nets[net].name}, not to "
                                      f"{module.name}_{'tielo' if kind in TIE_LOW else 'tiehi'}")
    return used


def check_held(layout, module, pin, net, own, ties, faults):
    if net is None:
        faults.append(f"{pin} floats")
    elif net in ties and net not in own:
        faults.append(f"{pin} is held at {layout.nets[net].name}, not at a tie of {module.name}")


def check_flop(layout, module, node, position, pins, tie, ties, clock_of, chained, faults, eco):
    used = set()
    name = node.name
    low = tie.get("tielo")
    own = {net for net in tie.values() if net is not None}
    _, data = pins.get("D", (None, None))
    _, output = pins.get("QN", (None, None))
    # QN carries the scan path in every case, so only a second load uses it.
    fanout = 0 if output is None else len(layout.nets[output].loads) + len(layout.nets[output].ports)
    if data is None:
        faults.append(f"{name}/D floats")
    elif eco and (data not in own or fanout > 1):
        used.add(position)
        check_held(layout, module, f"{name}/D", data, own, ties, faults)
    elif data != low:
        if data in ties:
            faults.append(f"{name}/D is tied to {layout.nets[data].name}, not to {module.name}_tielo")
        else:
            used.add(position)

    _, clock = pins.get("CLK", (None, None))
    if clock is None:
        faults.append(f"{name}/CLK floats")
    elif clock_of.get(clock) != module.domain:
        faults.append(f"{name}/CLK is on {clock_of.get(clock, 'no clock tree')}, not on the {module.domain} tree")

    _, enable = pins.get("SE", (None, None))
    if enable is None:
        faults.append(f"{name}/SE floats")
    else:
        source = source_port(layout, enable)
        if source != SCAN_ENABLE:
            faults.append(f"{name}/SE comes from {source}, not from the {SCAN_ENABLE} tree")

    if pins.get("SI", (None, None))[1] is None:
        faults.append(f"{name}/SI floats")
    elif pins.get("QN", (None, None))[1] is None:
        faults.append(f"{name}/QN drives no net")
    elif name not in chained:
        faults.append(f"{name} is on no scan chain")
    elif chained[name][1] != module.domain:
        faults.append(f"{name} is on scan chain {chained[name][0]} of {chained[name][1]}")
    elif any(kind == "port" for kind, _ in scan_loads(node.inst.findITerm("QN").getNet())):
        faults.append(f"{name} ends scan chain {chained[name][0]}")
    return used


# ----------------------------------------------------------------------------
# Roles of used spares
# ----------------------------------------------------------------------------
class Role:
    __slots__ = ("spare", "cell", "role", "distance", "joins", "line")

    def __init__(self, spare, cell, role, distance, joins, line):
        self.spare = spare
        self.cell = cell
        self.role = role
        self.distance = distance
        self.joins = joins
        self.line = line


def read_roles(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise ReadError(f"{path} is empty")
    if tuple(lines[0].split("\t")) != ROLE_FIELDS:
        raise ReadError(f"{path}:1 is not the header {' '.join(ROLE_FIELDS)}, tab-separated")
    roles = {}
    for number, line in enumerate(lines[1:], 2):
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(ROLE_FIELDS) or not all(fields):
            raise ReadError(f"{path}:{number} does not hold {len(ROLE_FIELDS)} tab-separated fields")
        spare, cell, role, distance, joins = fields
        try:
            distance = float(distance)
        except ValueError:
            raise ReadError(f"{path}:{number} gives distance {distance}, not a number") from None
        if not math.isfinite(distance) or distance < 0:
            raise ReadError(f"{path}:{number} gives distance {distance}")
        if spare in roles:
            raise ReadError(f"{path}:{number} repeats {spare} of line {roles[spare].line}")
        roles[spare] = Role(spare, cell, role, distance, joins, number)
    return roles


def check_roles(layout, spares, used, roles, roles_file, faults):
    names = {layout.nodes[position].name: position for position in spares}
    for position in sorted(used, key=lambda position: layout.nodes[position].name):
        name = layout.nodes[position].name
        if name not in roles:
            faults.append(f"{name} is used and has no row in {roles_file}")
    for role in roles.values():
        where = f"{roles_file}:{role.line}"
        position = names.get(role.spare)
        if position is None:
            faults.append(f"{where} names {role.spare}, no spare cell of {layout.name}")
            continue
        if role.cell != layout.nodes[position].master:
            faults.append(f"{where} gives {role.spare} as {role.cell}, the layout has {layout.nodes[position].master}")
        if position not in used:
            faults.append(f"{where} names {role.spare}, which is not used")


def print_roles(layout, modules, used, roles):
    module_of = {position: module.name for module in modules.values() for position in module.cells()}
    rows = []
    for position in sorted(used, key=lambda position: layout.nodes[position].name):
        node = layout.nodes[position]
        role = roles.get(node.name)
        joined = layout.block.findInst(role.joins) if role else None
        away = math.inf
        if joined is not None:
            box = joined.getBBox()
            away = math.hypot((box.xMin() + box.xMax()) / 2 / layout.dbu - node.x,
                              (box.yMin() + box.yMax()) / 2 / layout.dbu - node.y)
        rows.append((node.name, node.master, module_of.get(position, "none"),
                     figure(role.distance) if role else "none", figure(away),
                     role.role if role else "no row", role.joins if role else ""))
    width = max([len("role")] + [len(row[5]) for row in rows])
    print()
    print("Used spare cells and their roles (away um from the roles file and from the layout)")
    print(f"  {'spare':<28} {'cell':<22} {'module':<14} {'roles':>7} {'layout':>7}  {'role':<{width}}  joins")
    for name, master, module, given, measured, role, joins in rows:
        print(f"  {name:<28} {master:<22} {module:<14} {given:>7} {measured:>7}  {role:<{width}}  {joins}")
    if not rows:
        print("  none")


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Logic cells are taken a bin at a time. Each bin keeps the spare cells that
# can lie within reach of some point of it, and the points that can be the
# nearest to some point of it, so every count and distance stays exact.
BIN = 10.0


def box_distances(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    far_x = max(abs(x - box[0]), abs(x - box[2]))
    far_y = max(abs(y - box[1]), abs(y - box[3]))
    return math.hypot(dx, dy), math.hypot(far_x, far_y)


def near_points(box, points):
    if not points:
        return []
    ranges = [box_distances(box, x, y) for x, y in points]
    bound = min(far for _, far in ranges)
    return [point for point, (near, _) in zip(points, ranges) if near <= bound]


def nearest(x, y, points):
    return min((math.hypot(px - x, py - y) for px, py in points), default=math.inf)


def measure_reach(layout, level, logic, masks, modules, used):
    bits = {domain: 1 << number for number, domain in enumerate(level.domains)}
    reach = level.reach
    module_list = list(modules.values())

    # Spare cells: (x, y, free gate, free flip-flop domain bit, module). A
    # used spare is no longer counted as a free gate or flip-flop, but its
    # module still counts whole.
    spares = []
    for number, module in enumerate(module_list):
        for kind, members in module.members.items():
            for position in members.values():
                node = layout.nodes[position]
                free = position not in used
                spares.append((node.x, node.y, free and kind in GATES,
                               bits[module.domain] if free and kind == "dff" else 0, number))
        for position in module.ties.values():
            node = layout.nodes[position]
            spares.append((node.x, node.y, False, 0, number))
    sizes = [len(module.cells()) for module in module_list]
    centres = []
    for module in module_list:
        cells = [layout.nodes[position] for position in module.cells()]
        centres.append((sum(node.x for node in cells) / len(cells), sum(node.y for node in cells) / len(cells)))
    flop_places = {bit: [(x, y) for x, y, _, flop, _ in spares if flop == bit] for bit in bits.values()}
    domain_bits = [bits[module.domain] for module in module_list]

    bins = {}
    for position in logic:
        node = layout.nodes[position]
        bins.setdefault((int(node.x // BIN), int(node.y // BIN)), []).append(position)

    results = {}
    for (i, j), members in bins.items():
        box = (i * BIN, j * BIN, (i + 1) * BIN, (j + 1) * BIN)
        candidates = [spare for spare in spares if box_distances(box, spare[0], spare[1])[0] <= reach]
        near_centres = near_points(box, centres)
        near_flops = {bit: near_points(box, places) for bit, places in flop_places.items()}
        for position in members:
            node = layout.nodes[position]
            x, y = node.x, node.y
            gates = 0
            flops = dict.fromkeys(bits.values(), 0)
            within = {}
            for sx, sy, gate, flop, module in candidates:
                if (sx - x) ** 2 + (sy - y) ** 2 <= reach * reach:
                    gates += gate
                    if flop:
                        flops[flop] += 1
                    within[module] = within.get(module, 0) + 1
            reached = [module for module, count in within.items() if count == sizes[module]]
            reached_bits = 0
            for module in reached:
                reached_bits |= domain_bits[module]
            mask = masks[position]
            own = [bit for bit in bits.values() if mask & bit]
            flop_distance = max(nearest(x, y, near_flops[bit]) for bit in own)
            results[position] = {
                "gates": gates,
                "flops": min(flops[bit] for bit in own),
                "modules": len(reached),
                "domains_met": all(reached_bits & bit for bit in own),
                "module_distance": nearest(x, y, near_centres),
                "flop_distance": flop_distance,
            }
    return results, module_list, centres


def spread(values):
    ordered = sorted(values)
    if not ordered:
        return None
    rank = max(math.ceil(0.95 * len(ordered)) - 1, 0)
    return ordered[0], ordered[len(ordered) // 2], ordered[rank], ordered[-1]


def figure(value):
    return "none" if math.isinf(value) else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def print_modules(layout, level, modules, used):
    kinds = list(level.module)
    print()
    print("Spare cells by module")
    header = f"{'module':<14} {'domain':<6}" + "".join(f" {kind:>5}" for kind in kinds) + \
             f" {'ties':>5} {'cells':>5} {'used':>5} {'x um':>7} {'y um':>7}"
    print(header)
    totals = dict.fromkeys(kinds + ["ties", "cells", "used"], 0)
    for name in sorted(modules):
        module = modules[name]
        cells = module.cells()
        counts = {kind: len(module.members.get(kind, {})) for kind in kinds}
        counts["ties"] = len(module.ties)
        counts["cells"] = len(cells)
        counts["used"] = sum(position in used for position in cells)
        x = sum(layout.nodes[position].x for position in cells) / len(cells)
        y = sum(layout.nodes[position].y for position in cells) / len(cells)
        for kind, value in counts.items():
            totals[kind] += value
        print(f"{name:<14} {module.domain:<6}" + "".join(f" {counts[kind]:>5}" for kind in kinds) +
              f" {counts['ties']:>5} {counts['cells']:>5} {counts['used']:>5} {x:>7.1f} {y:>7.1f}")
    print(f"{'total':<14} {'':<6}" + "".join(f" {totals[kind]:>5}" for kind in kinds) +
          f" {totals['ties']:>5} {totals['cells']:>5} {totals['used']:>5}")
    print(f"{'per module':<14} {'':<6}" + "".join(f" {level.module[kind]:>5}" for kind in kinds) +
          f" {len(TIE_PINS):>5} {sum(level.module.values()) + len(TIE_PINS):>5}")


def print_worst(layout, level, rule, failing, results, masks):
    names = {1 << number: domain for number, domain in enumerate(level.domains)}
    print(f"  worst cells of the {rule}:")
    print(f"  {'cell':<44} {'master':<22} {'x um':>7} {'y um':>7} {'domain':<8} {'gates':>5} {'flops':>5} "
          f"{'modules':>7} {'module um':>9} {'flop um':>7}")
    for position in failing[:WORST]:
        node = layout.nodes[position]
        result = results[position]
        domains = "+".join(names[bit] for bit in names if masks[position] & bit)
        print(f"  {node.name[:44]:<44} {node.master[:22]:<22} {node.x:>7.1f} {node.y:>7.1f} {domains:<8} "
              f"{result['gates']:>5} {result['flops']:>5} {result['modules']:>7} "
              f"{figure(result['module_distance']):>9} {figure(result['flop_distance']):>7}")


def print_budget(layout, level, rules, logic, results, free, masks, short_list):
    names = {1 << number: domain for number, domain in enumerate(level.domains)}
    rows = []
    print()
    print(f"Logic cells short of a rule through the used spares, every one in {short_list}")
    for name, _, meets, shortfall in rules:
        short = sorted((position for position in logic if meets(free[position]) and not meets(results[position])),
                       key=lambda position: layout.nodes[position].name)
        short.sort(key=lambda position: shortfall(results[position]), reverse=True)
        rows += [(name, position) for position in short]
        print(f"  {name:<34} {len(short):>7}")
        if not short:
            continue
        width = max(len(layout.nodes[position].name) for position in short[:SHORT_NAMES])
        print(f"    {'cell':<{width}} {'gates':>5} {'flops':>5} {'modules':>7}")
        for position in short[:SHORT_NAMES]:
            result = results[position]
            print(f"    {layout.nodes[position].name:<{width}} {result['gates']:>5} {result['flops']:>5} "
                  f"{result['modules']:>7}")
        if len(short) > SHORT_NAMES:
            print(f"    and {len(short) - SHORT_NAMES} more")

    # Short list
    lines = ["\t".join(("rule", "cell", "master", "x_um", "y_um", "domain", "gates", "flops", "modules",
                        "module_um", "flop_um"))]
    for name, position in rows:
        node = layout.nodes[position]
        result = results[position]
        domains = "+".join(names[bit] for bit in names if masks[position] & bit)
        lines.append("\t".join((name, node.name, node.master, f"{node.x:.2f}", f"{node.y:.2f}", domains,
                                str(result["gates"]), str(result["flops"]), str(result["modules"]),
                                figure(result["module_distance"]), figure(result["flop_distance"]))))
    short_list.parent.mkdir(parents=True, exist_ok=True)
    short_list.write_text("\n".join(lines) + "\n")


def report(layout, level, roles=None, roles_file=None, short_list=None):
    eco = roles is not None
    faults = []
    print(f"{layout.name} ({level.name}), reach {level.reach:g} um")

    # Standard cells
    standard = [position for position, node in enumerate(layout.nodes) if not node.block]
    unplaced = [layout.nodes[position].name for position in standard if not layout.nodes[position].placed]
    if unplaced:
        faults.append(f"{len(unplaced)} standard cell{'s are' if len(unplaced) > 1 else ' is'} not placed, "
                      f"first {unplaced[0]}")
    clock_of, tree = clock_trees(layout, level.domains, faults)
    modules, spares = find_modules(layout, level, faults)
    used = check_connections(layout, level, modules, clock_of, faults, eco) if modules else set()
    logic = [position for position in standard if position not in tree and position not in spares]
    masks = clock_domains(layout, level, clock_of, tree, faults)
    unreached = 0
    for position in logic:
        if not masks[position]:
            masks[position] = 1 << level.domains.index("clk")
            unreached += 1

    print_modules(layout, level, modules, used)
    print()
    print("Counts")
    share = len(spares) / len(standard) if standard else math.inf
    by_domain = {domain: sum(module.domain == domain for module in modules.values()) for domain in level.domains}
    print(f"  {'modules':<34} {len(modules):>7}  " + ", ".join(f"{count} {domain}" for domain, count in
                                                              by_domain.items()))
    print(f"  {'spare cells':<34} {len(spares):>7}  {100 * share:.2f} % of the standard cells "
          f"(limit {100 * SHARE_LIMIT:g} %)")
    print(f"  {'used spare cells':<34} {len(used):>7}")
    print(f"  {'standard cells':<34} {len(standard):>7}  every instance but blocks, taps, end caps, "
          f"fillers and decaps")
    print(f"  {'clock tree cells':<34} {len(tree):>7}  buffers and inverters on clock nets, clock gates")
    print(f"  {'logic cells':<34} {len(logic):>7}  standard cells but clock tree cells and spares")
    bits = {1 << number: domain for number, domain in enumerate(level.domains)}
    for bit, domain in bits.items():
        print(f"  {'logic cells on ' + domain:<34} {sum(bool(masks[p] & bit) for p in logic):>7}")
    if len(level.domains) > 1:
        both = sum(masks[position] == (1 << len(bits)) - 1 for position in logic)
        print(f"  {'logic cells on both domains':<34} {both:>7}")
        print(f"  {'logic cells reaching no register':<34} {unreached:>7}  no data input or output port, "
              f"counted as clk")
    if not spares:
        faults.append("no spare cells")
    if share > SHARE_LIMIT:
        faults.append(f"{len(spares)} spare cells are {100 * share:.2f} % of {len(standard)} standard cells, "
                      f"over {100 * SHARE_LIMIT:g} %")
    if eco:
        print_roles(layout, modules, used, roles)
        check_roles(layout, spares, used, roles, roles_file, faults)
    elif used:
        print()
        print("Used spare cells")
        for position in sorted(used, key=lambda position: layout.nodes[position].name):
            print(f"  {layout.nodes[position].name}")
    if not logic:
        faults.append("no logic cells")

    # Reach
    results, _, _ = measure_reach(layout, level, logic, masks, modules, used)

    # An ECO'd layout must meet the rules with every spare free. What the
    # used spares take from them is the budget of the next change, not a fault.
    free = measure_reach(layout, level, logic, masks, modules, set())[0] if eco else results
    print()
    print(f"Distance from the logic cells, um {'min':>7} {'median':>7} {'95th':>7} {'max':>7}")
    for label, key in (("nearest spare module", "module_distance"),
                       ("nearest spare flip-flop of own domain", "flop_distance")):
        values = spread([results[position][key] for position in logic])
        cells = " ".join(f"{figure(value):>7}" for value in values) if values else "none"
        print(f"  {label:<38} {cells}")

    rules = [
        ("statement of work's rule",
         f"{level.gates} spare gates and {level.flops} spare flip-flops of own domain within {level.reach:g} um",
         lambda result: result["gates"] >= level.gates and result["flops"] >= level.flops,
         lambda result: (max(level.gates - result["gates"], 0) + max(level.flops - result["flops"], 0),
                         result["module_distance"])),
        ("plan's rule",
         f"{level.modules} {level.name} module{'s' if level.modules > 1 else ''} within {level.reach:g} um"
         + (", one of each own domain" if len(level.domains) > 1 else ""),
         lambda result: result["modules"] >= level.modules and result["domains_met"],
         lambda result: (max(level.modules - result["modules"], 0) + (not result["domains_met"]),
                         result["module_distance"])),
    ]
    print()
    print("Rules, spares that remain unused" if eco else "Rules")
    for name, text, meets, shortfall in rules:
        passing = sum(meets(results[position]) for position in logic)
        percent = 100 * passing / len(logic) if logic else 0.0
        print(f"  {name + ', ' + text:<88} {passing:>6} of {len(logic):>6}  {percent:5.1f} %")
    for name, text, meets, shortfall in rules:
        failing = [position for position in logic if not meets(free[position])]
        if failing:
            failing.sort(key=lambda position: shortfall(free[position]), reverse=True)
            faults.append(f"{len(failing)} of {len(logic)} logic cells miss the {name} ({text})"
                          + (" with every spare free" if eco else ""))
            print_worst(layout, level, name, failing, free, masks)
    if eco:
        print_budget(layout, level, rules, logic, results, free, masks, short_list)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Report the spare cells of a layout and hold them to their rules.")
    parser.add_argument("level", choices=LEVELS, help="module name of the level")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--roles", type=Path, help="roles of the used spares of an ECO'd layout, tab-separated")
    parser.add_argument("--short-list", type=Path, help="file for the logic cells short of a rule through the "
                        "used spares")
    arguments = parser.parse_args()
    if (arguments.roles is None) != (arguments.short_list is None):
        parser.error("--roles and --short-list go together")
    level = LEVELS[arguments.level]

    # Roles
    roles = None
    if arguments.short_list:
        arguments.short_list.unlink(missing_ok=True)
    if arguments.roles:
        try:
            roles = read_roles(arguments.roles)
        except (OSError, UnicodeError, ReadError) as error:
            print(f"FAIL  could not read the roles file: {error}")
            print(f"spare report: FAIL, {arguments.level}")
            return 1

    missing = [str(path) for path in [arguments.def_file, *arguments.lef] if not path.is_file()]
    try:
        if missing:
            raise ReadError(f"{' '.join(missing)} not found")
        layout = Layout(arguments.def_file, arguments.lef)
        if layout.name != arguments.level:
            raise ReadError(f"{arguments.def_file} holds {layout.name}, not {arguments.level}")
    except Exception as error:
        print(f"FAIL  could not read the layout: {error}")
        print(f"spare report: FAIL, {arguments.level}")
        return 1
    print(f"{arguments.def_file}")
    if roles is not None:
        print(f"{arguments.roles}, {len(roles)} row{'' if len(roles) == 1 else 's'}")

    try:
        faults = report(layout, level, roles, arguments.roles, arguments.short_list)
    except Exception as error:
        faults = [f"could not measure: {type(error).__name__}: {error}"]
    print()
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"spare report: {'FAIL' if faults else 'PASS'}, {arguments.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
