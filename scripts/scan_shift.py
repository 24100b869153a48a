#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : trace and shift every scan chain of a netlist
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]

LEVELS = {
    "bank": {"module": "zrop_bank", "chains": 4, "bench": "scan_shift_bank_tb"},
    "top":  {"module": "zrop", "chains": 9, "bench": "scan_shift_top_tb"},
}

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
RESULT = re.compile(r"^scan chain (\d+): length (\d+), inversions (\d+), walking one after (-?\d+) cycles, "
                    r"(\d+) bits checked, (\d+) wrong, first wrong in cycle (-?\d+)$")
SUMMARY = re.compile(r"^scan shift: (\d+) passed, (\d+) failed$")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# The router writes one statement per declaration or instance, bit-blasted,
# with escaped names for anything that is not a plain identifier.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}

    def bits(self, name):
        width = self.widths.get(name)
        if width is None or width == 1:
            return [name]
        return [f"{name}[{i}]" for i in range(width - 1, -1, -1)]


def read_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position, module)
            nets.extend(part)
        return nets, position + 1
    if "'" in token:
        return [token], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return module.bits(name), position


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                width = 1
                names = tokens[1:]
                if names[0] == "[":
                    width = abs(int(names[1]) - int(names[3])) + 1
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    module.widths[name] = width
                    if tokens[0] != "wire":
                        module.ports[name] = tokens[0]
                continue
            if tokens[0] == "assign":
                raise ChainError(f"{path}: assign statements are not read: {statement.strip()[:80]}")
            master = tokens[0]
            instance = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            if tokens[2] != "(":
                raise ChainError(f"{path}: unread statement: {statement.strip()[:80]}")
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise ChainError(f"{path}: unread connection in {instance}")
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                nets, position = read_expression(tokens, position + 3, module)
                if tokens[position] != ")":
                    raise ChainError(f"{path}: unread connection {pin} of {instance}")
                pins[pin] = nets
                position += 1
            module.instances.append((master, instance, pins))
        for number, (master, instance, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    module.loads.setdefault(net, []).append((number, pin_bit))
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
# From a net, buffers and inverters are followed to the next chain element:
# a scan flip-flop's SI, a partition's scan input or the level's scan output.
# Exactly one element must be found, so a cut or a fork fails here.
def next_elements(module, net, partitions):
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inversions = pending.pop()
        if current.startswith("scan_out[") and module.ports.get(current.split("[")[0]) == "output":
            found.append(("port", current, inversions))
        for number, pin in module.loads.get(current, []):
            master, instance, pins = module.instances[number]
            if SCAN_CELL.match(master) and pin == "SI":
                found.append(("flop", number, inversions))
            elif master in partitions and pin.startswith("scan_in["):
                found.append(("partition", (number, pin), inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins.get("Y", [])
                if len(output) == 1 and output[0] not in seen:
                    seen.add(output[0])
                    pending.append((output[0], inversions + (1 if INVERTER.match(master) else 0)))
    return found


def trace_chains(module, chains, partitions):
    results = []
    visited = set()
    for chain in range(chains):
        if module.widths.get("scan_in", 0) <= chain or module.widths.get("scan_out", 0) <= chain:
            raise ChainError(f"{module.name}: no scan port of chain {chain}")
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = next_elements(module, net, partitions)
            if not found:
                raise ChainError(f"{module.name} chain {chain}: broken after {length} flip-flops at net {net}")
            if len(found) > 1:
                raise ChainError(f"{module.name} chain {chain}: net {net} forks into {len(found)} chain elements")
            kind, element, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    raise ChainError(f"{module.name} chain {chain}: ends at {element}")
                break
            if kind == "flop":
                if element in visited:
                    raise ChainError(f"{module.name} chain {chain}: {module.instances[element][1]} is met twice")
                visited.add(element)
                output = module.instances[element][2].get("QN", [])
                if len(output) != 1:
                    raise ChainError(f"{module.name} chain {chain}: {module.instances[element][1]} has no QN net")
                length += 1
                inversions += 1
                net = output[0]
            else:
                number, pin = element
                master, instance, pins = module.instances[number]
                inner = int(pin[len("scan_in["):-1])
                if (number, inner) in visited:
                    raise ChainError(f"{module.name} chain {chain}: {instance} chain {inner} is met twice")
                visited.add((number, inner))
                inner_length, inner_inversions = partitions[master][inner]
                length += inner_length
                inversions += inner_inversions
                outputs = list(reversed(pins.get("scan_out", [])))
                if inner >= len(outputs) or "'" in outputs[inner]:
                    raise ChainError(f"{module.name} chain {chain}: {instance} scan_out[{inner}] is open")
                net = outputs[inner]
        results.append((length, inversions))

    # Every scan flip-flop of the level, and every chain of its partitions,
    # must sit on exactly one chain.
    left_out = []
    for number, (master, instance, pins) in enumerate(module.instances):
        if SCAN_CELL.match(master) and number not in visited:
            left_out.append(instance)
        for inner in range(len(partitions.get(master, []))):
            if (number, inner) not in visited:
                left_out.append(f"{instance} chain {inner}")
    if left_out:
        raise ChainError(f"{module.name}: {len(left_out)} scan flip-flops or partition chains on no chain, "
                         f"such as {', '.join(left_out[:5])}")
    return results


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The kit's Verilog models exist for the RVT cells only. Other flavours have
# the same pins and function, so the simulated copy takes the RVT names.
def simulation_copy(netlist, build):
    copy = build / f"{Path(netlist).stem}_rvt.v"
    copy.write_text(FLAVOUR.sub("_ASAP7_75t_R", Path(netlist).read_text()))
    return copy


def simulate(level, netlists, figures, build, kit_models, timeout):
    command = os.environ.get("SIM_GATE")
    if not command:
        raise ChainError("SIM_GATE names no simulator command")
    files = [Path(kit_models) / name for name in KIT_MODELS]
    files += [ROOT / name for name in MACRO_MODELS]
    files += [simulation_copy(netlist, build) for netlist in netlists]
    files += [ROOT / "tests/scan/scan_shift_checker.sv", ROOT / f"tests/scan/{LEVELS[level]['bench']}.sv"]
    for name in files:
        if not Path(name).is_file():
            raise ChainError(f"missing {name}")

    file_list = build / f"scan_shift_{level}.f"
    lines = [str(name) for name in files]
    for chain, (length, inversions) in enumerate(figures):
        lines += [f"+length{chain}={length}", f"+inversions{chain}={inversions}"]
    file_list.write_text("\n".join(lines) + "\n")

    log = build / f"scan_shift_{level}.log"
    arguments = shlex.split(command.format(files=file_list, top=LEVELS[level]["bench"]))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments, cwd=build, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ChainError(f"simulation passed its {timeout} s limit, see {log}")
        except FileNotFoundError:
            raise ChainError(f"no simulator {arguments[0]}")
    return status, log.read_text().splitlines(), log


def judge(level, figures, status, lines, log):
    results = {}
    summary = None
    for line in lines:
        match = RESULT.match(line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        match = SUMMARY.match(line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))

    failures = []
    for chain, (length, inversions) in enumerate(figures):
        if chain not in results:
            failures.append(f"chain {chain}: no result in {log}")
            continue
        seen_length, seen_inversions, walking_one, checked, wrong, first_wrong = results[chain]
        verdict = "pass" if wrong == 0 and seen_length == length and checked > 0 else "FAIL"
        print(f"{level} chain {chain}: {length} flip-flops, {inversions} inversions, "
              f"walking one after {walking_one} cycles, {checked} bits checked, {wrong} wrong: {verdict}")
        if verdict != "pass":
            failures.append(f"chain {chain}: {wrong} of {checked} bits wrong, first in cycle {first_wrong}")
    if summary is None:
        failures.append(f"no summary line in {log}")
    elif summary != (len(figures) - len(failures), len(failures)):
        failures.append(f"summary {summary} disagrees with the chain results")
    if status != 0:
        failures.append(f"simulator exit status {status}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then the bank's for the top")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "sim_checks"))
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    level = LEVELS[arguments.level]
    build = Path(arguments.build_dir).resolve()
    build.mkdir(parents=True, exist_ok=True)

    try:
        for netlist in arguments.netlist:
            if not Path(netlist).is_file():
                raise ChainError(f"missing netlist {netlist}")
        modules = read_netlist(arguments.netlist[0])
        if level["module"] not in modules:
            raise ChainError(f"{arguments.netlist[0]} holds no module {level['module']}")

        partitions = {}
        if arguments.level == "top":
            if len(arguments.netlist) != 2:
                raise ChainError("the top needs its own netlist and the bank's")
            bank = read_netlist(arguments.netlist[1]).get("zrop_bank")
            if bank is None:
                raise ChainError(f"{arguments.netlist[1]} holds no module zrop_bank")
            partitions["zrop_bank"] = trace_chains(bank, LEVELS["bank"]["chains"], {})
            for chain, (length, inversions) in enumerate(partitions["zrop_bank"]):
                print(f"bank chain {chain}: {length} flip-flops, {inversions} inversions")

        figures = trace_chains(modules[level["module"]], level["chains"], partitions)
        status, lines, log = simulate(arguments.level, arguments.netlist, figures, build,
                                      arguments.kit_models, arguments.timeout)
        failures = judge(arguments.level, figures, status, lines, log)
    except ChainError as error:
        print(f"scan shift {arguments.level}: {error}")
        print(f"scan shift {arguments.level}: FAIL")
        return 1

    for failure in failures:
        print(f"scan shift {arguments.level}: {failure}")
    print(f"scan shift {arguments.level}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
