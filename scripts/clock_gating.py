#!/usr/bin/env python3
# ============================================================================
# clock_gating.py : share of registers behind a clock gate
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bank_latency import Design, NetlistError, read_lef, read_verilog  # noqa: E402

# Cell kinds by the kit's names
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
CLOCK_PINS = ("CLK", "clk")

# Synthesis suffixes such as $_DFFE_PP_, then the bit and array indices
SYNTHESIS_SUFFIX = re.compile(r"\$.*$")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")
GENERATE_INDEX = re.compile(r"\[\d+\](?=\.)")


# ============================================================================
# Clock tracing
# ============================================================================
class Tracer:
    def __init__(self, design, module):
        self.design = design
        self.ports = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                self.ports.update((design.find(bit), bit) for bit in module.bits(port))
        self.found = {}
        self.tracing = set()

    def root(self, cell, pin):
        """Return (gate or None, root port) for a clock pin.

        Buffers and inverters are passed. A gate's own clock is traced on
        to its port, so that a gate behind a gate still names a root.
        """
        net = self.design.cells[cell][1].get(pin)
        if net is None:
            raise NetlistError(f"{cell}/{pin} is unconnected or tied")
        path = []
        net = self.design.find(net)
        while net not in self.found:
            if net in path:
                raise NetlistError(f"{cell}/{pin}: the clock net {net} closes a loop")
            path.append(net)
            drivers = self.design.drivers.get(net, [])
            if not drivers:
                if net not in self.ports:
                    raise NetlistError(f"{cell}/{pin}: the clock net {net} is undriven and no input port")
                self.found[net] = (None, self.ports[net])
                break
            if len(drivers) > 1:
                raise NetlistError(f"{cell}/{pin}: the clock net {net} has {len(drivers)} drivers")
            driver, _ = drivers[0]
            master, pins = self.design.cells[driver]
            if CLOCK_GATE.match(master):
                if driver in self.tracing:
                    raise NetlistError(f"{cell}/{pin}: the clock gate {driver} lies on its own clock")
                self.tracing.add(driver)
                self.found[net] = (driver, self.root(driver, "CLK")[1])
                self.tracing.discard(driver)
                break
            if not (BUFFER.match(master) or INVERTER.match(master)):
                raise NetlistError(f"{cell}/{pin}: the clock net {net} is driven by {driver} ({master}),"
                                   " neither a buffer, an inverter nor a clock gate")
            inputs = [n for p, n in pins.items() if self.design.masters[master]["pins"][p] == "input"]
            if len(inputs) != 1 or inputs[0] is None:
                raise NetlistError(f"{cell}/{pin}: {driver} ({master}) has no single connected input")
            net = self.design.find(inputs[0])
        for passed in path:
            self.found[passed] = self.found[net]
        return self.found[net]


def register_group(cell):
    """RTL register of an instance, with generate copies taken together."""
    name = TRAILING_INDEX.sub("", SYNTHESIS_SUFFIX.sub("", cell)) or cell
    return GENERATE_INDEX.sub("[*]", name)


def clock_pin(design, cell):
    pins = design.cells[cell][1]
    known = design.masters[design.cells[cell][0]]["pins"]
    found = [pin for pin in CLOCK_PINS if pin in known]
    if len(found) != 1 or found[0] not in pins:
        raise NetlistError(f"{cell} ({design.cells[cell][0]}) has no connected clock pin")
    return found[0]


# ============================================================================
# Counting
# ============================================================================
def survey(design, module):
    """Sort every clock pin by kind and by the gate and port it hangs on."""
    tracer = Tracer(design, module)
    registers = {}
    srams = {}
    blocks = {}
    gates = {}
    for cell, (master, pins) in sorted(design.cells.items()):
        if REGISTER.match(master):
            registers[cell] = tracer.root(cell, clock_pin(design, cell))
        elif CLOCK_GATE.match(master):
            gates[cell] = tracer.root(cell, "CLK")
        elif SRAM.match(master):
            srams[cell] = tracer.root(cell, clock_pin(design, cell))
        elif design.masters[master]["block"]:
            blocks[cell] = (master, tracer.root(cell, clock_pin(design, cell)))
        elif any(pin in CLOCK_PINS for pin in pins):
            raise NetlistError(f"{cell} is of {master}, a clocked cell of no known kind")
    return registers, srams, blocks, gates


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def report(level, netlist, registers, srams, blocks, gates, largest):
    gated = [cell for cell, (gate, _) in registers.items() if gate]
    sram_gated = [cell for cell, (gate, _) in srams.items() if gate]
    roots = collections.Counter(root for _, root in registers.values())

    print(f"clock gating  {level}  {netlist}")
    if blocks:
        masters = collections.Counter(master for master, _ in blocks.values())
        named = ", ".join(f"{count} x {master}" for master, count in sorted(masters.items()))
        print(f"  registers of this level only, {named} counted as black boxes")
    print(f"  {'registers':<22} {len(registers):>7}")
    print(f"  {'behind a gate':<22} {len(gated):>7}")
    print(f"  {'share':<22} {share(len(gated), len(registers)):>6.1f}%")
    print(f"  {'clock gates':<22} {len(gates):>7}")
    print(f"  {'SRAM clock pins':<22} {len(srams):>7}   behind a gate {len(sram_gated)}")
    for cell, (master, (gate, root)) in sorted(blocks.items()):
        print(f"  {'block clock pin':<22} {cell} ({master}) on {gate or 'port ' + root}")
    for root, count in sorted(roots.items()):
        print(f"  {'registers on ' + root:<22} {count:>7}")

    # Gate groups
    behind = collections.Counter(gate for gate, _ in registers.values() if gate)
    behind_sram = collections.Counter(gate for gate, _ in srams.values() if gate)
    groups = collections.defaultdict(list)
    for gate, (source, root) in gates.items():
        clock = f"{root} via {register_group(source)}" if source else root
        groups[(GENERATE_INDEX.sub("[*]", gate), clock)].append(gate)
    print()
    print(f"  {'gate group':<70} {'clock':<6} {'gates':>5} {'regs each':>10} {'regs':>6} {'SRAM':>5}")
    for (group, clock), members in sorted(groups.items(),
                                          key=lambda item: (-sum(behind[g] for g in item[1]), item[0])):
        each = sorted({behind[gate] for gate in members})
        spread = str(each[0]) if len(each) == 1 else f"{each[0]}-{each[-1]}"
        total = sum(behind[gate] for gate in members)
        srams_behind = sum(behind_sram[gate] for gate in members)
        print(f"  {group:<70} {clock:<6} {len(members):>5} {spread:>10} {total:>6} {srams_behind:>5}")

    # Ungated groups
    ungated = collections.Counter()
    clocks = collections.defaultdict(set)
    for cell, (gate, root) in registers.items():
        if not gate:
            group = register_group(cell)
            ungated[group] += 1
            clocks[group].add(root)
    print()
    print(f"  {'ungated group':<70} {'clock':<6} {'regs':>6}   {min(largest, len(ungated))} largest of {len(ungated)}")
    for group, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0]))[:largest]:
        print(f"  {group:<70} {','.join(sorted(clocks[group])):<6} {count:>6}")
    print()


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="module of the level, as named in the netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF")
    parser.add_argument("--largest", type=int, default=10, help="ungated groups listed")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        modules = read_verilog([arguments.netlist])
        if arguments.level not in modules:
            raise NetlistError(f"{arguments.netlist} defines no {arguments.level}")
        design = Design(modules, masters, arguments.level)
        registers, srams, blocks, gates = survey(design, modules[arguments.level])
        if not registers:
            raise NetlistError(f"{arguments.level} has no registers")
    except (OSError, NetlistError) as error:
        print(f"clock gating: FAIL, {arguments.level}: {error}")
        return 1

    report(arguments.level, arguments.netlist, registers, srams, blocks, gates, arguments.largest)
    pins = len(registers) + len(srams) + len(blocks) + len(gates)
    print(f"clock gating: {arguments.level} PASS, {pins} clock pins traced to a port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
