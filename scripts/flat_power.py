#!/usr/bin/env python3
# ============================================================================
# flat_power.py : flat power of the final netlists by unit
# ============================================================================

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ChainError, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SESSION = ROOT / "scripts" / "flat_power.tcl"
HARNESS = ROOT / "tests" / "power" / "flat_power_harness.sv"

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]
BENCH = ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_apb.sv", "tb/zrop_tb_fabric.sv", "tb/zrop_tb.sv"]
DEPTH_SRAM = "fakeram_256x128"
STENCIL_SRAM = "fakeram7_256x32"
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
WINDOWS = ["idle", "steady"]
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
MIN_SHARE = 95.0


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# Each instance takes the unit of the first rule that matches its name
# (without the register suffix after $). Cells that synthesis left without
# a name, and the cells that timing repair remapped, take the unit of the
# named cells that their outputs reach, through buffers of the flow.
SPINE_UNITS = ["decoder", "encoder", "crossbar", "sequencer", "queues", "fabric and west ports",
               "APB and control", "clock tree", "hold buffers", "repair buffers", "other"]
BANK_UNITS = ["depth SRAMs", "stencil SRAMs", "SRAM access registers", "conversion lanes", "resolve",
              "range tracker", "merge buffer", "drain", "port registers", "clock tree", "hold buffers",
              "repair buffers", "other"]

SPINE_RULES = [
    ("fabric and west ports", r"u_engine\.u_front\.u_beats\.|u_engine\.u_front\.u_reads\.fab_rreq_|"
                              r"u_engine\.u_back\.u_write_queue\.(port_beat|fab_wr_valid|u_port_gate\.)|"
                              r"u_engine\.u_front\.u_queue\.desc_ready$|u_engine\.u_back\.u_records\.stat_|"
                              r"u_control\.u_completion\.stat_irq$"),
    ("decoder", r"u_engine\.u_front\.u_decoder\."),
    ("encoder", r"u_engine\.u_back\.(u_encoder|u_combine|u_store)\."),
    ("crossbar", r"u_engine\.(req_|u_request_gate\.|u_back\.capture_)"),
    ("queues", r"u_engine\.u_front\.u_queue\.|u_engine\.u_back\.(u_records|u_write_queue)\."),
    ("sequencer", r"u_engine\.u_front\.(u_reads|u_steps|u_issue|u_hold)\.|u_engine\.u_back\.(u_address|u_drain)\."),
    ("APB and control", r"u_control\."),
]
BANK_RULES = [
    ("depth SRAMs", r"g_pair\[\d+\]\.u_pair\.u_depth\.u_ram$"),
    ("stencil SRAMs", r"g_pair\[\d+\]\.u_pair\.u_stencil\.u_ram$"),
    ("SRAM access registers", r"g_pair\[\d+\]\.u_pair\."),
    ("port registers", r"(bank_rst_n|in_\w+|rsp_\w+|source_format|destination_format|resolve_mode)(\[\d+\])?$"),
    ("conversion lanes", r"convert_|u_convert\.|u_convert_gate\."),
    ("resolve", r"resolve_|u_resolve\.|u_resolve_gate\."),
    ("range tracker", r"u_range\."),
    ("merge buffer", r"u_merge\."),
    ("drain", r"u_drain\.|drain_|word_valid$|open_stencil$|stencil_slots|drain_stencil_held$"),
]

# Cells of the flow, by name: unit, and whether the cone walk passes them
FLOW_CELLS = [
    (r"clkbuf_|macro_clock\d+$", "clock tree", True),
    (r"hold\d+$", "hold buffers", True),
    (r"(rebuffer|load_slew|max_length|split|wire)\d+$", "repair buffers", True),
    (r"(input|output)\d+$", None, True),
    (r"spare_", "other", False),
]
UNNAMED = re.compile(r"_\d+_(_\d+)?$|remap\d+$")


def classify(module, level, liberty, bank_ports=None):
    rules = [(unit, re.compile(pattern)) for unit, pattern in (SPINE_RULES if level == "spine" else BANK_RULES)]
    flow = [(re.compile(pattern), unit, passes) for pattern, unit, passes in FLOW_CELLS]
    port_unit = "fabric and west ports" if level == "spine" else "port registers"
    count = len(module.instances)
    unit = [None] * count
    home = [None] * count
    passes = [False] * count
    notes = [""] * count

    for number, (master, name, pins) in enumerate(module.instances):
        if master == "zrop_bank":
            home[number] = "crossbar"
            unit[number] = "crossbar"
            continue
        stem = name.split("$")[0]
        for pattern, flow_unit, through in flow:
            if pattern.match(name):
                unit[number] = flow_unit or port_unit
                passes[number] = through
                notes[number] = "flow"
                break
        else:
            if UNNAMED.fullmatch(name):
                continue
            for rule_unit, pattern in rules:
                if pattern.match(stem):
                    home[number] = rule_unit
                    break
            else:
                home[number] = "other"
                notes[number] = "unmatched name"
            unit[number] = home[number]
            if unit[number] in ("depth SRAMs", "stencil SRAMs"):
                home[number] = "SRAM access registers"
            if liberty[master]["gate"]:
                unit[number] = "clock tree"

    # Drivers and loads of every net
    drivers = {}
    loads = {}
    for port, direction in module.ports.items():
        for net in module.bits(port):
            (drivers if direction == "input" else loads).setdefault(net, []).append(-1)
    for number, (master, name, pins) in enumerate(module.instances):
        outputs = bank_ports if master == "zrop_bank" else liberty[master]["outputs"]
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                (drivers if pin in outputs else loads).setdefault(net, []).append(number)

    # Votes of the named cells that each output reaches
    outputs_of = [[] for _ in range(count)]
    for net, numbers in drivers.items():
        for number in numbers:
            if number >= 0:
                outputs_of[number].append(net)
    votes = {}

    def forward(start):
        stack = [(start, False)]
        while stack:
            number, done = stack.pop()
            if number in votes and not done:
                continue
            if not done:
                votes[number] = None
                stack.append((number, True))
                for net in outputs_of[number]:
                    for load in loads.get(net, []):
                        if load >= 0 and home[load] is None and (unit[load] is None or passes[load]) and load not in votes:
                            stack.append((load, False))
                continue
            tally = {}
            for net in outputs_of[number]:
                for load in loads.get(net, []):
                    if load < 0:
                        found = {port_unit: 1}
                    elif home[load] is not None:
                        found = {home[load]: 1}
                    elif unit[load] is None or passes[load]:
                        found = votes.get(load) or {}
                    else:
                        found = {}
                    for key, value in found.items():
                        tally[key] = tally.get(key, 0) + value
            votes[number] = tally

    order = (SPINE_UNITS if level == "spine" else BANK_UNITS)
    for number in range(count):
        if unit[number] is not None:
            continue
        forward(number)
        tally = votes[number]
        source = "cone"
        if not tally:
            tally = {}
            for pin, nets in module.instances[number][2].items():
                for net in nets:
                    for driver in drivers.get(net, []):
                        if driver >= 0 and home[driver] is not None:
                            tally[home[driver]] = tally.get(home[driver], 0) + 1
            source = "fan-in"
        if tally:
            unit[number] = max(tally, key=lambda key: (tally[key], -order.index(key)))
        else:
            unit[number] = "other"
            notes[number] = "no named cell in reach"
        if not notes[number]:
            notes[number] = source
    return {module.instances[n][1]: (unit[n], notes[n])
            for n in range(count) if module.instances[n][0] != "zrop_bank"}


# Cells of the clock network
# From the clock ports through the clock gates and every cell without a
# register, as report_power groups them.
def clock_network(top, bank, liberty):
    modules = {"": top, "bank": bank}
    found = set()
    loads = {}
    for key, module in modules.items():
        table = {}
        for number, (master, name, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                outputs = liberty[master]["outputs"] if master in liberty else set()
                if pin not in outputs:
                    for net in nets:
                        table.setdefault(net, []).append((number, pin))
        loads[key] = table
    pending = [("", "", net) for net in ("clk", "pclk")]
    seen = set()
    while pending:
        key, prefix, net = pending.pop()
        if (prefix, net) in seen:
            continue
        seen.add((prefix, net))
        module = modules[key]
        for number, pin in loads[key].get(net, []):
            master, name, pins = module.instances[number]
            if master == "zrop_bank":
                position = pins[pin].index(net)
                width = len(pins[pin])
                bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                pending.append(("bank", name + "/", bit))
                continue
            cell = liberty[master]
            if (cell["sequential"] and not cell["gate"]) or cell["memory"]:
                continue
            found.add(prefix + name)
            for output in cell["outputs"]:
                for next_net in pins.get(output, []):
                    pending.append((key, prefix, next_net))
    return found


# ----------------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------------
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for position, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body, re.S):
                if pin.group(4) == "output":
                    outputs.add(pin.group(2))
            cells[name] = {
                "outputs": outputs,
                "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body,
                "gate": "clock_gating_integrated_cell" in body,
                "memory": bool(re.search(r"\bmemory\s*\(", body)) or name in (DEPTH_SRAM, STENCIL_SRAM),
            }
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise PowerError(f"no Liberty cell for {', '.join(missing[:5])}")
    for name, cell in cells.items():
        if not cell["outputs"]:
            raise PowerError(f"Liberty cell {name}: no output pin read")
    return cells


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
EDGE = re.compile(r"^FLAT_POWER edge (\w+) (\d+\.\d+) ns cycle (\d+)$")
ACCESS = re.compile(r"^FLAT_POWER access zrop_tb\.dut\.(u_bank\d)\.(\S+)\.flat_power_access (\w+) (\d+) (\d+) (\d+)$")
STATUSES = re.compile(r"^FLAT_POWER statuses (\d+) bench (\d+) tiles (\d+)$")
FIGURE = re.compile(r"^FIGURE cycles_per_tile (\d+\.\d+)$")


def simulate(args, build):
    command = os.environ.get("SIM_GATE_POWER")
    if not command:
        raise PowerError("SIM_GATE_POWER names no simulator command")
    files = [Path(args.kit_models) / name for name in KIT_MODELS] + [ROOT / name for name in MACRO_MODELS]
    for netlist, name in ((args.bank_netlist, "zrop_bank_rvt.v"), (args.top_netlist, "zrop_rvt.v")):
        copy = build / name
        copy.write_text(FLAVOUR.sub("_ASAP7_75t_R", Path(netlist).read_text()))
        files.append(copy)
    files += [ROOT / name for name in BENCH] + [HARNESS]
    for name in files:
        if not Path(name).is_file():
            raise PowerError(f"missing {name}")

    vcd = build / "workload.vcd"
    plusargs = shlex.split(args.plusargs) + [f"+power_vcd={vcd}"]
    if args.tiles:
        plusargs.append(f"+tiles={args.tiles}")
    file_list = build / "workload.f"
    file_list.write_text("\n".join([str(name) for name in files] + plusargs) + "\n")
    log = build / "workload.log"
    arguments = shlex.split(command.format(files=file_list, top="zrop_tb", harness="flat_power_harness",
                                                  dut="zrop", seed=args.seed))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"simulation passed its {args.timeout} s limit, see {log}")
        except FileNotFoundError:
            raise PowerError(f"no simulator {arguments[0]}")
    lines = log.read_text().splitlines()

    edges = {}
    accesses = {}
    statuses = figure = None
    passed = False
    for line in lines:
        line = line.strip()
        if line.startswith("FLAT_POWER"):
            for pattern in (EDGE, ACCESS, STATUSES):
                match = pattern.match(line)
                if match:
                    break
            else:
                raise PowerError(f"{log}: unread line: {line}")
            if pattern is EDGE:
                edges[match.group(1)] = (float(match.group(2)), int(match.group(3)))
            elif pattern is ACCESS:
                key = (match.group(1), match.group(2))
                accesses.setdefault(key, {})[match.group(3)] = tuple(int(value) for value in match.groups()[3:])
            else:
                statuses = tuple(int(value) for value in match.groups())
        match = FIGURE.match(line)
        if match:
            figure = float(match.group(1))
        if line == "BENCH PASS":
            passed = True
    if status != 0 or not passed:
        raise PowerError(f"the workload run did not pass (exit {status}), see {log}")
    if statuses is None or statuses[0] != statuses[1] or statuses[0] != statuses[2]:
        raise PowerError(f"statuses seen by the harness, the bench and the tiles differ: {statuses}")
    if len(accesses) != 16:
        raise PowerError(f"{len(accesses)} SRAM counters reported, 16 expected")

    windows = {}
    for window in WINDOWS:
        for side in ("from", "to"):
            if f"{window}_{side}" not in edges:
                raise PowerError(f"window {window} has no {side} edge in {log}")
        (start, first), (end, last) = edges[f"{window}_from"], edges[f"{window}_to"]
        cycles = last - first
        if cycles <= 0:
            raise PowerError(f"window {window} holds no cycles ({start:.3f} to {end:.3f} ns)")
        period = (end - start) / cycles
        if abs(period * 1000.0 - args.period) > 0.01:
            raise PowerError(f"window {window} runs clk at {period * 1000.0:.3f} ps, not {args.period} ps")
        windows[window] = {"from": start, "to": end, "cycles": cycles, "accesses": {}}
        for (bank, sram), marks in accesses.items():
            if f"{window}_from" not in marks or f"{window}_to" not in marks:
                raise PowerError(f"{bank} {sram}: no count at the edges of window {window}")
            windows[window]["accesses"][(bank, sram)] = tuple(
                end - begin for begin, end in zip(marks[f"{window}_from"], marks[f"{window}_to"]))

    # The steady window is the bench's own measure
    tiles = statuses[2]
    if figure is None:
        raise PowerError(f"no FIGURE cycles_per_tile in {log}")
    rate = windows["steady"]["cycles"] / (tiles - 1 - 2 * (tiles // 8))
    if abs(rate - figure) > 0.005:
        raise PowerError(f"steady window gives {rate:.3f} cycles a tile, the bench {figure:.2f}")
    return vcd, windows, figure, tiles


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Every net of the top and of each bank is dumped. A window holds the
# changes after its first edge up to and including its last. A toggle is a
# change between 0 and 1, through X or not. Duty is the high share of the
# time the net was known.
def read_activity(vcd, windows, scope):
    names = {}
    widths = {}
    stack = []
    with open(vcd, "rb") as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == b"$scope":
                stack.append(words[2].decode())
            elif words[0] == b"$upscope":
                stack.pop()
            elif words[0] == b"$var":
                path = ".".join(stack)
                if path == scope:
                    prefix = ""
                elif path.startswith(scope + ".") and path[len(scope) + 1:] in BANKS:
                    prefix = path[len(scope) + 1:] + "/"
                else:
                    continue
                width = int(words[2])
                code = words[3]
                name = words[4].decode()
                if width == 1:
                    names.setdefault(code, []).append(prefix + name)
                else:
                    if len(words) < 7 or not re.fullmatch(rb"\[(\d+):(\d+)\]", words[5]):
                        raise PowerError(f"{vcd}: unread vector {raw.decode().strip()}")
                    high, low = (int(value) for value in re.fullmatch(rb"\[(\d+):(\d+)\]", words[5]).groups())
                    if high < low or high - low + 1 != width:
                        raise PowerError(f"{vcd}: unread range {raw.decode().strip()}")
                    widths.setdefault(code, (width, []))[1].append((prefix + name, high))
            elif words[0] == b"$enddefinitions":
                break
        else:
            raise PowerError(f"{vcd}: no $enddefinitions")
        if not names:
            raise PowerError(f"{vcd}: no net under scope {scope}")
        for bank in BANKS:
            if not any(name.startswith(bank + "/") for values in names.values() for name in values):
                raise PowerError(f"{vcd}: no net of {scope}.{bank}")

        # One slot a scalar code and a vector bit
        slot = {}
        labels = []
        for code, values in names.items():
            slot[code] = len(labels)
            labels.append(values)
        vector_slots = {}
        for code, (width, members) in widths.items():
            bits = []
            for position in range(width):
                bits.append(len(labels))
                labels.append([f"{name}[{high - position}]" for name, high in members])
            vector_slots[code] = bits
        total = len(labels)
        value = [b"x"] * total
        known = [b"x"] * total
        since = [0] * total

        edges = sorted((windows[w]["from"], windows[w]["to"], index) for index, w in enumerate(WINDOWS))
        bounds = []
        for start, end, index in edges:
            bounds += [(round(start * 1000), index, True), (round(end * 1000), index, False)]
        if any(bounds[n][0] > bounds[n + 1][0] for n in range(len(bounds) - 1)):
            raise PowerError("the windows overlap")
        toggles = [[0] * total for _ in WINDOWS]
        high = [[0] * total for _ in WINDOWS]
        unknown = [[0] * total for _ in WINDOWS]
        start_x = [0] * len(WINDOWS)
        current = None
        bound = 0

        def close(at, index):
            for number in range(total):
                level = value[number]
                if level == b"1":
                    high[index][number] += at - since[number]
                elif level != b"0":
                    unknown[index][number] += at - since[number]
                since[number] = at

        def change(number, level, at):
            if current is not None:
                old = value[number]
                if old == b"1":
                    high[current][number] += at - since[number]
                elif old != b"0":
                    unknown[current][number] += at - since[number]
                if level in (b"0", b"1"):
                    if known[number] != level and known[number] != b"x":
                        toggles[current][number] += 1
            if level in (b"0", b"1"):
                known[number] = level
            value[number] = level
            since[number] = at

        at = 0
        pending = []
        for raw in handle:
            head = raw[:1]
            if head == b"#":
                moment = int(raw[1:])
                # Changes of one instant are applied once the instant is whole
                for number, level in pending:
                    change(number, level, at)
                pending = []
                while bound < len(bounds) and bounds[bound][0] < moment:
                    edge, index, opening = bounds[bound]
                    if opening:
                        for number in range(total):
                            since[number] = edge
                        start_x[index] = sum(1 for level in value if level not in (b"0", b"1"))
                        current = index
                    else:
                        close(edge, index)
                        current = None
                    bound += 1
                if bound == len(bounds):
                    break
                at = moment
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                number = slot.get(raw[1:].rstrip())
                if number is not None:
                    pending.append((number, head.lower()))
            elif head in (b"b", b"B"):
                bits, code = raw[1:].split()
                members = vector_slots.get(code)
                if members is None:
                    continue
                width = len(members)
                bits = bits.lower()
                if len(bits) < width:
                    fill = bits[:1] if bits[:1] in (b"x", b"z") else b"0"
                    bits = fill * (width - len(bits)) + bits
                for position in range(width):
                    level = bits[position:position + 1]
                    if level != value[members[position]]:
                        pending.append((members[position], level))
            elif head == b"$" or head in (b"\n", b"r", b"R"):
                continue
            else:
                raise PowerError(f"{vcd}: unread line {raw[:60]!r}")
        else:
            for number, level in pending:
                change(number, level, at)
            while bound < len(bounds):
                edge, index, opening = bounds[bound]
                if opening:
                    raise PowerError(f"{vcd} ends before window {WINDOWS[index]} opens")
                close(edge, index)
                bound += 1

    results = {}
    for index, window in enumerate(WINDOWS):
        span = round(windows[window]["to"] * 1000) - round(windows[window]["from"] * 1000)
        nets = {}
        for number in range(total):
            known_time = span - unknown[index][number]
            entry = (toggles[index][number] * 1000.0 / span,
                     high[index][number] / known_time if known_time > 0 else 0.0,
                     known_time / span)
            for name in labels[number]:
                nets[name] = entry
        partial = sum(1 for number in range(total) if unknown[index][number] > 0)
        results[window] = {"nets": nets, "x_at_start": start_x[index], "x_any": partial,
                           "x_share": sum(unknown[index]) / (span * total)}
    return results


# ----------------------------------------------------------------------------
# Power sessions
# ----------------------------------------------------------------------------
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?$")
PINS_LINE = re.compile(r"^FLAT_POWER pins (\d+) simulated (\d+) clock_matched (\d+) clock_differs (\d+) "
                       r"unannotated (\d+) nets_missing (\d+) nets_unknown (\d+)$")


def run_sessions(args, build, activity):
    jobs = []
    for window in WINDOWS:
        folder = build / window
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "activity.tsv", "w") as handle:
            for name, (density, duty, known) in activity[window]["nets"].items():
                handle.write(f"{name}\t{density:.6e}\t{duty:.6f}\t{known:.6f}\n")
        environment = dict(os.environ, LIB_FILES=" ".join(args.libs), TOP_NETLIST=args.top_netlist,
                           BANK_NETLIST=args.bank_netlist, TOP_SPEF=args.top_spef, BANK_SPEF=args.bank_spef,
                           SDC_FILE=args.sdc, CORE_PERIOD=str(args.period), SIGNOFF_MODE="func",
                           ACTIVITY_FILE=str(folder / "activity.tsv"), RESULT_DIR=str(folder))
        log = open(folder / "sta.log", "w")
        command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.sta_threads), "-exit", str(SESSION)]
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            raise PowerError(f"no timer {args.sta}")
        jobs.append((window, folder, process, log))

    problems = []
    for window, folder, process, log in jobs:
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "time-out"
        log.close()
        text = (folder / "sta.log").read_text()
        if status != 0 or "FLAT_POWER done" not in text:
            tail = "\n".join(line for line in text.splitlines() if "1212" not in line)[-1500:]
            problems.append(f"power session {window} failed ({status}), see {folder / 'sta.log'}:\n{tail}")
    if problems:
        raise PowerError("\n".join(problems))

    results = {}
    for window, folder, process, log in jobs:
        pins = None
        for line in (folder / "sta.log").read_text().splitlines():
            if line.startswith("FLAT_POWER pins"):
                match = PINS_LINE.match(line.strip())
                if not match:
                    raise PowerError(f"{folder / 'sta.log'}: unread line: {line}")
                pins = [int(value) for value in match.groups()]
        if pins is None:
            raise PowerError(f"{folder / 'sta.log'}: no pin count")
        results[window] = {"pins": pins, "groups": read_groups(folder / "power.txt"),
                           "instances": read_instances(folder / "instances.tsv")}
    return results


def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if not text or set(text) <= set("-") or re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", text) \
                or re.fullmatch(r"Power\s+Power\s+Power\s+Power \(Watts\)", text) or re.fullmatch(r"(\S+%\s*)+", text):
            continue
        match = GROUP_ROW.match(text)
        if not match:
            raise PowerError(f"{path}: unread line: {line}")
        try:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:5]]
        except ValueError:
            raise PowerError(f"{path}: unread figures: {line}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            raise PowerError(f"{path}: no {group} row")
    return groups


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError(f"{path}: unread header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"{path}: unread line: {line.strip()}")
            try:
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise PowerError(f"{path}: unread figures: {line.strip()}")
            rows.append((fields[0], fields[1], *figures))
    if not rows:
        raise PowerError(f"{path}: no instance")
    return rows


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def milliwatts(value):
    return f"{value * 1000.0:.3f}"


def table(header, rows, numeric_from=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, cell in enumerate(row):
            cell = str(cell)
            cells.append(cell.rjust(widths[column]) if column >= numeric_from else cell.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


# The instances of each kind must sum to report_power's group of that kind,
# internal and switching power within 0.01%. The timer's own leakage total
# differs from the sum of its groups' leakage (by 0.04% on one idle window),
# so leakage is held to that difference and 0.01% more.
def check_kinds(kinds, groups, names):
    parts = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
    own_difference = abs(groups["Total"][2] - sum(groups[part][2] for part in parts))
    for kind, group in names.items():
        item = kinds.get(kind, [0, 0.0, 0.0, 0.0])
        tool = groups[group]
        for index, part, allowed in ((1, "internal", 0.0), (2, "switching", 0.0), (3, "leakage", own_difference)):
            if abs(item[index] - tool[index - 1]) > allowed + 1e-4 * max(tool[index - 1], 1e-6) + 1e-9:
                raise PowerError(f"{kind}: instances sum to {item[index]:.6e} W of {part} power, "
                                 f"report_power's {group} group to {tool[index - 1]:.6e} W")


def kind_of(cell, clock, liberty):
    if liberty[cell]["memory"]:
        return "macro"
    if clock:
        return "clock"
    if liberty[cell]["sequential"]:
        return "sequential"
    return "combinational"


def report(args, build, liberty, units, clock_cells, windows, activity, power, assumed, figure, tiles, started):
    text = []
    rows_tsv = [["period_ps", "window", "section", "level", "bank", "name", "instances",
                 "internal_mw", "switching_mw", "leakage_mw", "assumed_mw", "total_mw"]]

    def tsv(window, section, level, bank, name, count, internal, switching, leakage, extra):
        rows_tsv.append([str(args.period), window, section, level, bank, name, str(count),
                         milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(extra),
                         milliwatts(internal + switching + leakage + extra)])

    title = f"Flat power of zrop at {args.period} ps, typical corner, final extraction"
    text += ["=" * len(title), title, "=" * len(title), ""]
    text += [f"top netlist   {args.top_netlist}", f"bank netlist  {args.bank_netlist}",
             f"top SPEF      {args.top_spef}", f"bank SPEF     {args.bank_spef}",
             f"constraints   {args.sdc} (CORE_PERIOD={args.period}, func, clocks propagated)",
             f"assumed SRAM  {args.limits}: {DEPTH_SRAM} {assumed[DEPTH_SRAM]:g} mW, "
             f"{STENCIL_SRAM} {assumed[STENCIL_SRAM]:g} mW, each instance",
             f"run           {args.plusargs}{' +tiles=' + str(args.tiles) if args.tiles else ''}, BENCH PASS, "
             f"cycles_per_tile {figure:.2f} over {tiles} tiles", ""]

    # Windows
    rows = []
    for window in WINDOWS:
        info = windows[window]
        rows.append([window, f"{info['from']:.3f}", f"{info['to']:.3f}", f"{info['to'] - info['from']:.3f}",
                     str(info["cycles"]), str(activity[window]["x_at_start"]), str(activity[window]["x_any"]),
                     f"{activity[window]['x_share'] * 100:.3f}"])
    text += ["Windows (a window holds the cycles that end on its edges after the first)", ""]
    text += table(["window", "from ns", "to ns", "length ns", "cycles", "X nets at start", "nets with X",
                   "X net-time %"], rows)
    text += [""]

    # Annotation
    rows = []
    for window in WINDOWS:
        pins, simulated, matched, differs, unannotated, missing, unknown = power[window]["pins"]
        share = 100.0 * (simulated + matched) / pins
        rows.append([window, str(pins), str(simulated), str(matched), str(differs), str(unannotated),
                     f"{share:.2f}"])
    text += ["Pins with activity from the simulation (clock tree pins take the clock of the constraints, "
             "and count when it equals the simulated net)", ""]
    text += table(["window", "pins", "set from simulation", "clock equal", "clock differs", "other",
                   "share %"], rows)
    text += [""]

    summary = {}
    for window in WINDOWS:
        rows_by_unit = {}
        kinds = {}
        instances = power[window]["instances"]
        others = {}
        for name, cell, internal, switching, leakage, total in instances:
            if "/" in name:
                bank, local = name.split("/", 1)
                level = "bank"
            else:
                bank, local, level = "spine", name, "spine"
            entry = units[level].get(local)
            if entry is None:
                raise PowerError(f"instance {name} is in no netlist read")
            unit, note = entry
            extra = assumed.get(cell, 0.0) / 1000.0
            key = (level, bank, unit)
            sums = rows_by_unit.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
            sums[0] += 1
            sums[1] += internal
            sums[2] += switching
            sums[3] += leakage
            sums[4] += extra
            kind = kind_of(cell, name in clock_cells, liberty)
            dynamic = kinds.setdefault(kind, [0, 0.0, 0.0, 0.0])
            dynamic[0] += 1
            dynamic[1] += internal
            dynamic[2] += switching
            dynamic[3] += leakage
            if unit == "other":
                group = re.sub(r"\d+", "N", local.split("$")[0])
                group = re.sub(r"spare_(p?clk)_N_(\w+?)_N", r"spare_\1_*_\2", group)
                item = others.setdefault((level, group, note), [0, 0.0])
                item[0] += 1
                item[1] += internal + switching + leakage

        # Banks
        text += [f"Banks, window {window} ({windows[window]['from']:.3f} to {windows[window]['to']:.3f} ns), mW", ""]
        rows = []
        for unit in BANK_UNITS:
            per_bank = [rows_by_unit.get(("bank", bank, unit), [0, 0.0, 0.0, 0.0, 0.0]) for bank in BANKS]
            count = per_bank[0][0]
            if any(item[0] != count for item in per_bank):
                raise PowerError(f"banks hold different counts of {unit}")
            internal = sum(item[1] for item in per_bank)
            switching = sum(item[2] for item in per_bank)
            leakage = sum(item[3] for item in per_bank)
            extra = sum(item[4] for item in per_bank)
            if unit in ("depth SRAMs", "stencil SRAMs"):
                rows.append([f"{unit}, Liberty", str(count), milliwatts(internal), milliwatts(switching),
                             milliwatts(leakage), "", milliwatts(internal + switching + leakage)]
                            + [milliwatts(item[1] + item[2] + item[3]) for item in per_bank])
                rows.append([f"{unit}, assumed", "", "", "", "", milliwatts(extra), milliwatts(extra)]
                            + [milliwatts(item[4]) for item in per_bank])
            rows.append([unit, str(count), milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                         milliwatts(extra) if extra else "", milliwatts(internal + switching + leakage + extra)]
                        + [milliwatts(sum(item[1:5])) for item in per_bank])
            tsv(window, "unit", "bank", "all", unit, count * 4, internal, switching, leakage, extra)
            for bank, item in zip(BANKS, per_bank):
                tsv(window, "unit", "bank", bank, unit, item[0], item[1], item[2], item[3], item[4])
        totals = [sum(rows_by_unit.get(("bank", bank, unit), [0, 0, 0, 0, 0])[position]
                      for bank in BANKS for unit in BANK_UNITS) for position in range(5)]
        per_bank_totals = [sum(sum(rows_by_unit.get(("bank", bank, unit), [0, 0, 0, 0, 0])[1:5])
                               for unit in BANK_UNITS) for bank in BANKS]
        rows.append(["all units", str(totals[0] // 4), milliwatts(totals[1]), milliwatts(totals[2]),
                     milliwatts(totals[3]), milliwatts(totals[4]), milliwatts(sum(totals[1:5]))]
                    + [milliwatts(value) for value in per_bank_totals])
        text += table(["unit", "cells/bank", "internal", "switching", "leakage", "assumed", "4 banks"] + BANKS, rows)
        text += [""]

        # Spine
        text += [f"Spine, window {window}, mW", ""]
        rows = []
        for unit in SPINE_UNITS:
            item = rows_by_unit.get(("spine", "spine", unit), [0, 0.0, 0.0, 0.0, 0.0])
            rows.append([unit, str(item[0]), milliwatts(item[1]), milliwatts(item[2]), milliwatts(item[3]),
                         milliwatts(sum(item[1:4]))])
            tsv(window, "unit", "spine", "spine", unit, item[0], item[1], item[2], item[3], 0.0)
        spine = [sum(rows_by_unit.get(("spine", "spine", unit), [0, 0, 0, 0, 0])[position] for unit in SPINE_UNITS)
                 for position in range(4)]
        rows.append(["all units", str(spine[0]), milliwatts(spine[1]), milliwatts(spine[2]), milliwatts(spine[3]),
                     milliwatts(sum(spine[1:4]))])
        text += table(["unit", "cells", "internal", "switching", "leakage", "total"], rows)
        text += [""]

        # Other
        rows = [[level, group, note, str(count), milliwatts(value)]
                for (level, group, note), (count, value) in sorted(others.items())]
        text += [f"Cells in other, window {window} (bank rows count the four banks)", ""]
        text += table(["level", "name", "why", "cells", "mW"], rows, numeric_from=3) if rows else ["none"]
        text += [""]

        # Kinds
        groups = power[window]["groups"]
        names = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}
        rows = []
        leakage = sum(item[3] for item in kinds.values())
        extra_total = sum(assumed.get(cell, 0.0) / 1000.0 for _, cell, *_ in instances)
        check_kinds(kinds, groups, names)
        for kind in ("clock", "sequential", "combinational", "macro"):
            item = kinds.get(kind, [0, 0.0, 0.0, 0.0])
            rows.append([kind, str(item[0]), milliwatts(item[1]), milliwatts(item[2]), milliwatts(item[1] + item[2])])
            tsv(window, "kind", "all", "all", kind, item[0], item[1], item[2], 0.0, 0.0)
        rows.append(["leakage", str(len(instances)), "", "", milliwatts(leakage)])
        tsv(window, "kind", "all", "all", "leakage", len(instances), 0.0, 0.0, leakage, 0.0)
        rows.append(["SRAM assumed", "16", "", "", milliwatts(extra_total)])
        tsv(window, "kind", "all", "all", "SRAM assumed", 16, 0.0, 0.0, 0.0, extra_total)
        text += [f"By kind, window {window}, mW: dynamic power (internal and switching) of report_power's groups, "
                 "whose cells the netlists sum to: macro the SRAMs, clock the cells of the clock network from the "
                 "clock ports through the clock gates, sequential the registers and latches, combinational the "
                 "rest; leakage of every cell", ""]
        text += table(["kind", "cells", "internal", "switching", "mW"], rows)
        text += [""]

        # Totals
        internal = groups["Total"][0]
        switching = groups["Total"][1]
        leak = groups["Total"][2]
        without = groups["Total"][3]
        summary[window] = (without + extra_total, without, internal + switching)
        rows = [["total with SRAM assumed power", milliwatts(without + extra_total)],
                ["total without SRAM assumed power", milliwatts(without)],
                ["dynamic (internal + switching) without assumed", milliwatts(internal + switching)],
                ["leakage", milliwatts(leak)]]
        for name, value in (("total", without + extra_total), ("total without assumed", without),
                            ("dynamic without assumed", internal + switching)):
            rows_tsv.append([str(args.period), window, "total", "all", "all", name, str(len(instances)),
                             "", "", "", "", milliwatts(value)])
        text += [f"Totals, window {window}, mW", ""]
        text += table(["figure", "mW"], rows)
        text += [""]

        # SRAM accesses
        rows = []
        cycles = windows[window]["cycles"]
        for bank in BANKS:
            counts = {}
            for kind in ("u_depth", "u_stencil"):
                mine = [value for (owner, sram), value in windows[window]["accesses"].items()
                        if owner == bank and f".{kind}." in sram]
                if len(mine) != 2:
                    raise PowerError(f"{bank}: {len(mine)} counters of {kind}, 2 expected")
                counts[kind] = [sum(value[position] for value in mine) for position in range(3)]
            depth, stencil = counts["u_depth"], counts["u_stencil"]
            rows.append([bank, str(depth[0]), str(depth[1]), f"{depth[0] / cycles:.3f}", str(stencil[0]),
                         str(stencil[1]), f"{stencil[0] / cycles:.3f}", str(depth[2] + stencil[2])])
            for kind, value in (("depth", depth), ("stencil", stencil)):
                rows_tsv.append([str(args.period), window, "accesses", "bank", bank, kind, str(value[0]),
                                 "", "", "", "", ""])
                rows_tsv.append([str(args.period), window, "writes", "bank", bank, kind, str(value[1]),
                                 "", "", "", "", ""])
        text += [f"SRAM accesses, window {window} ({cycles} cycles), cycles with ce_in high summed over "
                 "the two SRAMs of a kind", ""]
        text += table(["bank", "depth", "writes", "a cycle", "stencil", "writes", "a cycle", "X"], rows)
        text += [""]

    minutes = (time.time() - started) / 60.0
    text += [f"run time {minutes:.1f} min"]
    (build / "flat_power.txt").write_text("\n".join(text) + "\n")
    with open(build / "flat_power.tsv", "w") as handle:
        for row in rows_tsv:
            handle.write("\t".join(row) + "\n")
    print("\n".join(text))
    return summary


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_limits(path, period):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise PowerError(f"limits {path}: {error}")
    macros = limits.get("power", {}).get("macro_mw", {})
    for name in (DEPTH_SRAM, STENCIL_SRAM):
        if not isinstance(macros.get(name), (int, float)):
            raise PowerError(f"limits {path}: no power.macro_mw.{name}")
    periods = [clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1 or abs(periods[0] * 1000.0 - period) > 0.01:
        raise PowerError(f"limits {path}: clk in func is {periods}, not {period / 1000.0} ns")
    return {name: float(macros[name]) for name in (DEPTH_SRAM, STENCIL_SRAM)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=int, required=True, help="clk period in ps")
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--tiles", type=int, default=0)
    parser.add_argument("--scope", default="zrop_tb.dut")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--sta-threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--keep-vcd", action="store_true")
    args = parser.parse_args()

    started = time.time()
    build = Path(args.build_dir).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        for name in [args.top_netlist, args.bank_netlist, args.top_spef, args.bank_spef, args.sdc, args.limits,
                     *args.libs, SESSION, HARNESS]:
            if not Path(name).is_file() or not os.access(name, os.R_OK):
                raise PowerError(f"missing or unreadable {name}")
        assumed = read_limits(args.limits, args.period)

        # Units from the netlists
        top = read_netlist(args.top_netlist).get("zrop")
        bank = read_netlist(args.bank_netlist).get("zrop_bank")
        if top is None or bank is None:
            raise PowerError("the netlists hold no zrop or no zrop_bank")
        masters = {master for module in (top, bank) for master, _, _ in module.instances} - {"zrop_bank"}
        liberty = read_liberty(args.libs, masters)
        bank_outputs = {port for port, direction in bank.ports.items() if direction == "output"}
        units = {"bank": classify(bank, "bank", liberty),
                 "spine": classify(top, "spine", liberty, bank_ports=bank_outputs)}
        for level, names in units.items():
            counts = {}
            for unit, note in names.values():
                counts[unit] = counts.get(unit, 0) + 1
            print(f"{level} units: " + ", ".join(f"{unit} {count}" for unit, count in counts.items()))
        clock_cells = clock_network(top, bank, liberty)
        print(f"flat power {args.period}: units from the netlists, {time.time() - started:.0f} s")

        vcd, windows, figure, tiles = simulate(args, build)
        print(f"flat power {args.period}: simulation, {time.time() - started:.0f} s")
        activity = read_activity(vcd, windows, args.scope)
        if not args.keep_vcd:
            vcd.unlink()
        print(f"flat power {args.period}: activity, {time.time() - started:.0f} s")
        power = run_sessions(args, build, activity)
        print(f"flat power {args.period}: power sessions, {time.time() - started:.0f} s")

        failures = []
        for window in WINDOWS:
            pins, simulated, matched, *_ = power[window]["pins"]
            share = 100.0 * (simulated + matched) / pins
            print(f"flat power {args.period} {window}: {share:.2f}% of {pins} pins have simulated activity")
            if share < MIN_SHARE:
                failures.append(f"{window}: {share:.2f}% of pins have simulated activity, under {MIN_SHARE}%")
        summary = report(args, build, liberty, units, clock_cells, windows, activity, power, assumed, figure, tiles, started)
    except (PowerError, ChainError, OSError) as error:
        print(f"flat power {args.period}: {error}")
        print(f"flat power {args.period}: FAIL")
        return 1

    for failure in failures:
        print(f"flat power {args.period}: {failure}")
    for window, (total, without, dynamic) in summary.items():
        print(f"flat power {args.period} {window}: {total * 1000:.3f} mW, {without * 1000:.3f} mW without "
              f"assumed SRAM power, {dynamic * 1000:.3f} mW dynamic")
    print(f"flat power {args.period}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
