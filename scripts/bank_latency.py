#!/usr/bin/env python3
# ============================================================================
# bank_latency.py : drain read latency of every bank instance
# ============================================================================

import argparse
import collections
import re
import sys

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# Cells that hold state, by the kit's names, and the pins that load them
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
DATA_PINS = {"D"}
CLOCK_PINS = {"clk", "CLK"}


class NetlistError(Exception):
    pass


# ============================================================================
# LEF pins
# ============================================================================
def read_lef(paths):
    """Return {master: {"block": bool, "pins": {pin: direction}}}."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"block": False, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# ============================================================================
# Structural Verilog
# ============================================================================
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=#])",
    re.S,
)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", int(number)))
        elif symbol:
            tokens.append(("symbol", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def at(self, value):
        return self.peek() == ("symbol", value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("name", "module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("name"))
        if self.at("("):
            self.take()
            while not self.at(")"):
                module.ports.append(self.take("name"))
                if self.at(","):
                    self.take()
            self.take()
        self.take("symbol", ";")
        while True:
            word = self.take("name")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("symbol", "=")
                right = self.expression()
                self.take("symbol", ";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bus = None
        if self.at("["):
            self.take()
            high = self.take("number")
            self.take("symbol", ":")
            low = self.take("number")
            self.take("symbol", "]")
            bus = (high, low)
        while True:
            name = self.take("name")
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.directions[name] = kind
            if self.at(";"):
                self.take()
                return
            self.take("symbol", ",")

    def instance(self, module, master):
        name = self.take("name")
        self.take("symbol", "(")
        connections = []
        while not self.at(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            expression = [] if self.at(")") else self.expression()
            self.take("symbol", ")")
            connections.append((pin, expression))
            if self.at(","):
                self.take()
        self.take()
        self.take("symbol", ";")
        module.instances.append((master, name, connections))

    def expression(self):
        """Return the expression as a list of terms, most significant first."""
        if self.at("{"):
            self.take()
            terms = []
            while not self.at("}"):
                terms.extend(self.expression())
                if self.at(","):
                    self.take()
            self.take()
            return terms
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            width = int(value.split("'")[0])
            return [("constant", value)] * width
        name = self.take("name")
        if not self.at("["):
            return [("net", name, None)]
        self.take()
        high = self.take("number")
        if self.at(":"):
            self.take()
            low = self.take("number")
            self.take("symbol", "]")
            step = -1 if high >= low else 1
            return [("bit", name, i) for i in range(high, low + step, step)]
        self.take("symbol", "]")
        return [("bit", name, high)]


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


# ============================================================================
# Flat connectivity
# ============================================================================
class Design:
    """Flat graph of leaf cells, with nets joined across ports and assigns."""

    def __init__(self, modules, masters, top):
        self.modules = modules
        self.masters = masters
        self.parent = {}
        self.cells = {}
        self.boundary = {}
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.flatten(modules[top], "", {})
        self.sinks = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            directions = self.masters[master]["pins"]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                if directions[pin] == "output":
                    self.drivers[net].append((cell, pin))
                else:
                    self.sinks[net].append((cell, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def nets(self, module, prefix, ports, expression):
        found = []
        for term in expression:
            if term[0] == "constant":
                found.append(None)
                continue
            _, name, bit = term
            local = module.bits(name) if bit is None else [f"{name}[{bit}]"]
            found.extend(ports.get(one, prefix + one) for one in local)
        return found

    def flatten(self, module, prefix, ports):
        for left, right in module.assigns:
            targets = self.nets(module, prefix, ports, left)
            sources = self.nets(module, prefix, ports, right)
            if len(targets) != len(sources):
                raise NetlistError(f"{module.name}: assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                if target is not None and source is not None:
                    self.join(target, source)
        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for pin, expression in connections:
                    outer = self.nets(module, prefix, ports, expression)
                    bits = child.bits(pin)
                    if len(bits) != len(outer):
                        raise NetlistError(f"{path}: {pin} has {len(bits)} bits, connected to {len(outer)}")
                    for bit, net in zip(bits, outer):
                        if net is not None:
                            inner[bit] = net
                            self.boundary.setdefault((path, bit), net)
                self.flatten(child, path + "/", inner)
                continue
            if master not in self.masters:
                raise NetlistError(f"{path}: no LEF view of {master}")
            pins = {}
            known = self.masters[master]["pins"]
            for pin, expression in connections:
                outer = self.nets(module, prefix, ports, expression)
                if len(outer) == 1 and pin in known:
                    pins[pin] = outer[0]
                    continue
                bits = sorted((p for p in known if p.startswith(pin + "[")),
                              key=lambda p: -int(p[len(pin) + 1:-1]))
                if len(bits) != len(outer):
                    raise NetlistError(f"{path}: pin {pin} of {master} does not match its LEF")
                pins.update(zip(bits, outer))
            self.cells[path] = (master, pins)

    def sequential(self, cell):
        master = self.cells[cell][0]
        return self.masters[master]["block"] or bool(SEQUENTIAL.match(master))

    def loads_state(self, cell, pin):
        """True where the pin is a data input of a state-holding cell."""
        master = self.cells[cell][0]
        if self.masters[master]["block"]:
            return pin.split("[")[0] not in CLOCK_PINS
        return pin in DATA_PINS and not master.startswith("ICG")

    def outputs(self, cell):
        master, pins = self.cells[cell]
        directions = self.masters[master]["pins"]
        return [self.find(net) for pin, net in pins.items() if net is not None and directions[pin] == "output"]


# ============================================================================
# Tracing
# ============================================================================
def in_scope(cell, instance):
    """True for a cell of the instance, whether synthesis kept the hierarchy or not."""
    return cell.startswith(instance + ".") or cell.startswith(instance + "/")


def request_register(design, bank, port, spine):
    """Follow the request pin back to the spine's register that drives it.

    Buffers, inverters and plain pipeline registers on the way are passed,
    so that a stage added between the spine and the bank still counts.
    """
    net = design.boundary.get((bank, port))
    if net is None:
        raise NetlistError(f"{bank}/{port} is not connected")
    net = design.find(net)
    for _ in range(256):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"{bank}/{port} has {len(drivers)} drivers")
        cell, _ = drivers[0]
        if design.sequential(cell) and in_scope(cell, spine):
            return cell
        master, pins = design.cells[cell]
        if design.sequential(cell):
            inputs = [n for p, n in pins.items() if n is not None and design.loads_state(cell, p)]
        else:
            inputs = [n for p, n in pins.items()
                      if n is not None and design.masters[master]["pins"][p] != "output"]
        if len(inputs) != 1:
            raise NetlistError(f"{bank}/{port} is driven by {cell}, not by a register of {spine}")
        net = design.find(inputs[0])
    raise NetlistError(f"{bank}/{port}: no register of {spine} within 256 cells")


def drain_path(design, bank, start, exits, spine):
    """Fewest register stages from start through an SRAM of the bank and
    out of one of its exit nets to a register of the spine.

    The search state is a net with a phase: 0 before the SRAM, 1 after it
    inside the bank, 2 past the bank's response port.
    """
    inside = bank + "/"
    distance = {}
    parent = {}
    queue = collections.deque()

    def reach(net, phase, stages, via, cost):
        if phase == 1 and net in exits:
            phase = 2
        key = (net, phase)
        if key in distance and distance[key] <= stages:
            return
        distance[key] = stages
        parent[key] = via
        if cost:
            queue.append((stages, net, phase))
        else:
            queue.appendleft((stages, net, phase))

    for net in design.outputs(start):
        reach(net, 0, 0, (None, start), 1)

    ends = []
    while queue:
        stages, net, phase = queue.popleft()
        if distance[(net, phase)] < stages:
            continue
        for cell, pin in design.sinks.get(net, []):
            if not design.sequential(cell):
                for out in design.outputs(cell):
                    reach(out, phase, stages, ((net, phase), None), 0)
                continue
            if not design.loads_state(cell, pin):
                continue
            if phase == 2 and in_scope(cell, spine):
                ends.append((stages + 1, cell, (net, phase)))
                continue
            next_phase = phase
            if phase == 0 and cell.startswith(inside) and design.masters[design.cells[cell][0]]["block"]:
                next_phase = 1
            for out in design.outputs(cell):
                reach(out, next_phase, stages + 1, ((net, phase), cell), 1)
    if not ends:
        return None, []

    stages, capture, key = min(ends)
    registers = [capture]
    while key is not None:
        previous, cell = parent[key]
        if cell is not None:
            registers.append(cell)
        key = previous
    registers.reverse()
    return stages, registers


def orientations(def_path):
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+zrop_bank\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+(\w+)")
    with open(def_path) as layout:
        for line in layout:
            match = pattern.match(line)
            if match:
                found[match.group(1).replace("\\", "")] = DEF_ORIENTATIONS.get(match.group(2), match.group(2))
    return found


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("bank_netlist")
    parser.add_argument("--def", dest="layout", required=True, help="top DEF, for the bank orientations")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--request-port", default="req_ctrl[14]")
    parser.add_argument("--response-ports", nargs="+", default=["rsp_depth", "rsp_side"])
    parser.add_argument("--spine", default="u_engine", help="instance of the spine's registers")
    parser.add_argument("--expected", type=int, default=5)
    parser.add_argument("--limit", type=int, default=8)
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        modules = read_verilog([arguments.bank_netlist, arguments.top_netlist])
        if "zrop_bank" not in modules:
            raise NetlistError(f"{arguments.bank_netlist} defines no zrop_bank")
        design = Design(modules, masters, "zrop")
        placed = orientations(arguments.layout)
    except (OSError, NetlistError) as error:
        print(f"bank latency: FAIL, {error}")
        return 1

    bank_module = modules["zrop_bank"]
    response_bits = [bit for port in arguments.response_ports for bit in bank_module.bits(port)]
    results = {}
    failed = False
    for bank in BANKS:
        try:
            start = request_register(design, bank, arguments.request_port, arguments.spine)
            exits = {design.find(design.boundary[(bank, bit)]) for bit in response_bits
                     if (bank, bit) in design.boundary}
            if not exits:
                raise NetlistError(f"{bank} has no connected {' or '.join(arguments.response_ports)}")
            stages, registers = drain_path(design, bank, start, exits, arguments.spine)
            if stages is None:
                raise NetlistError(f"no path from {start} through an SRAM of {bank} to a capture register")
        except NetlistError as error:
            print(f"{bank}: FAIL, {error}")
            failed = True
            continue
        orientation = placed.get(bank, "unplaced")
        results[bank] = stages
        print(f"{bank}  {orientation:<8} {stages} cycles  " + " -> ".join(registers))
        if orientation == "unplaced":
            print(f"{bank}: FAIL, not placed in {arguments.layout}")
            failed = True

    counts = set(results.values())
    if len(results) != len(BANKS):
        failed = True
    elif len(counts) != 1:
        print(f"bank latency: FAIL, the banks differ: {sorted(results.items())}")
        failed = True
    elif counts != {arguments.expected}:
        print(f"bank latency: FAIL, {counts.pop()} cycles where the sequencer expects {arguments.expected}")
        failed = True
    elif max(counts) > arguments.limit:
        print(f"bank latency: FAIL, above the limit of {arguments.limit} cycles")
        failed = True

    if failed:
        print("bank latency: FAIL")
        return 1
    print(f"bank latency: PASS, every bank {arguments.expected} cycles (limit {arguments.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
