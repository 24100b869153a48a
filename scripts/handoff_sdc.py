#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : stand-alone hand-off SDC with resolved port delays
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import OrderedDict

SECTIONS = [
    ("Clocks", ["create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_clock_latency", "set_clock_transition", "set_clock_groups"]),
    ("Test mode", ["set_case_analysis", "set_disable_timing"]),
    ("On-chip variation", ["set_timing_derate"]),
    ("Port environment", ["set_driving_cell", "set_load", "set_input_transition", "set_max_transition",
                          "set_max_capacitance", "set_max_fanout"]),
    ("Port delays", ["set_input_delay", "set_output_delay"]),
    ("Exceptions", ["set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"]),
]
COMMANDS = {"current_design"} | {name for _, names in SECTIONS for name in names}
GETTERS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}
GROUPED = {"set_input_delay", "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis"}
CORE_CLOCK = "clk"


class SdcError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def split_words(line):
    """Words of one Tcl command, with [..] and {..} groups kept whole."""
    words, word, depth, index = [], "", [], 0
    while index < len(line):
        char = line[index]
        if not depth and char.isspace():
            if word:
                words.append(word)
                word = ""
        else:
            word += char
            if depth and depth[-1] == "{":
                if char == "{":
                    depth.append("{")
                elif char == "}":
                    depth.pop()
            elif char in "[{":
                depth.append(char)
            elif char == "]" and depth:
                depth.pop()
        index += 1
    if depth:
        raise SdcError(f"unbalanced brackets in: {line}")
    if word:
        words.append(word)
    return words


def read_commands(path):
    commands, pending = [], ""
    with open(path) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = (pending + line).strip()
            pending = ""
            if line and not line.startswith("#"):
                commands.append(split_words(line))
    if pending:
        raise SdcError(f"{path}: file ends inside a continued line")
    return commands


def braced(word, getter):
    match = re.fullmatch(r"\[%s\s+\{(.*)\}\]" % getter, word)
    if not match:
        raise SdcError(f"expected [{getter} {{...}}], found {word}")
    return match.group(1).split()


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            arrivals[(row["pin"], row["corner"])] = (row["clock"], float(row["early"]), float(row["late"]))
    return arrivals


# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------
def number(value):
    return f"{value:.2f}"


def resolve_delay(words, arrivals, edges, corners, references):
    """Port delay against a reference pin, as a plain delay against its clock."""
    command, value, options, ports = words[0], float(words[1]), words[2:-1], words[-1]
    kept, clock, side, pin = [], None, None, None
    index = 0
    while index < len(options):
        option = options[index]
        if option == "-clock":
            clock = braced(options[index + 1], "get_clocks")[0]
            kept += options[index:index + 2]
            index += 2
        elif option == "-reference_pin":
            pin = braced(options[index + 1], "get_pins")[0]
            index += 2
        elif option in ("-max", "-min"):
            side = option
            kept.append(option)
            index += 1
        elif option == "-add_delay":
            kept.append(option)
            index += 1
        else:
            raise SdcError(f"{command} with {option}, which this script does not resolve: {' '.join(words)}")
    if "-add_delay" not in kept:
        raise SdcError(f"{command} without -add_delay, whose order would matter: {' '.join(words)}")
    if pin is None:
        return [[command, number(value)] + options + [ports]]
    if clock is None:
        raise SdcError(f"{command} against a reference pin needs -clock: {' '.join(words)}")

    # A delay for both sides resolves to a -max and a -min delay, since each
    # side takes its own corner.
    resolved = []
    for one_side in [side] if side else ["-max", "-min"]:
        corner = corners[one_side]
        if (pin, corner) not in arrivals:
            raise SdcError(f"no clock arrival for {pin} at corner {corner}")
        arrival_clock, early, late = arrivals[(pin, corner)]
        if arrival_clock != clock:
            raise SdcError(f"{pin} is clocked by {arrival_clock}, the delay names {clock}")

        # Inputs launch at the reference register, outputs are captured
        # there, so setup takes the late launch and the early capture, hold
        # the reverse.
        launch = late if one_side == "-max" else early
        capture = early if one_side == "-max" else late
        if command == "set_input_delay":
            delay = value + launch - edges[clock]
        else:
            delay = value - (capture - edges[clock])
        references.setdefault(clock, (pin, {}))[1][corner] = (early, late)
        at = kept.index("-clock") + 2
        options = kept if side else kept[:at] + [one_side] + kept[at:]
        resolved.append([command, number(delay)] + options + [ports])
    return resolved


def clock_edges(commands):
    edges = {}
    for words in commands:
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            edge = 0.0
            if "-waveform" in words:
                edge = float(words[words.index("-waveform") + 1].strip("{}").split()[0])
            edges[name] = edge
    return edges


def check_period(commands, mode, period):
    """The core clock at the grade's period in func, so that the grade reached the timer."""
    periods = {words[words.index("-name") + 1]: float(words[words.index("-period") + 1])
               for words in commands if words[0] == "create_clock"}
    if CORE_CLOCK not in periods:
        raise SdcError(f"the timer wrote no clock {CORE_CLOCK}")
    if mode == "func" and periods[CORE_CLOCK] != period:
        raise SdcError(f"{CORE_CLOCK} has a period of {periods[CORE_CLOCK]:g} ps, the grade {period:g} ps")


def joined_list(word):
    """[list [get_X {a}] [get_X {b}] ..] as one [get_X {a b ..}]."""
    items = split_words(word[len("[list "):-1])
    getters = {re.sub(r"^\[(\w+) .*", r"\1", item) for item in items}
    if len(getters) != 1 or not getters <= GETTERS or "all_" in next(iter(getters)):
        raise SdcError(f"a list of other than one kind of object query: {word[:200]}")
    getter = getters.pop()
    names = [name for item in items for name in braced(item, getter)]
    return f"[{getter} {{{' '.join(names)}}}]"


def rewrite(words):
    # The timer writes an object query that it expanded, such as
    # all_registers, as a list of one query an object.
    words = [joined_list(word) if word.startswith("[list ") else word for word in words]
    text = " ".join(words)
    # Library cells are named by cell alone, because the libraries' names
    # differ between corners and between the flow and an integrator.
    text = re.sub(r"\[get_lib_cells \{[^{}/]+/([^{}]+)\}\]", r"[get_lib_cells {*/\1}]", text)
    words = split_words(text)
    if words[0] == "set_driving_cell" and "-library" in words:
        index = words.index("-library")
        del words[index:index + 2]
    return words


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def port_list(ports, design_ports):
    """Ports by name, and a whole bus by a pattern that matches it alone."""
    ports = set(ports)
    buses = {re.sub(r"\[\d+\]$", "", port) for port in ports if port.endswith("]")}
    names = []
    for bus in sorted(buses, key=natural):
        matched = {port for port in design_ports if port.startswith(bus)}
        bits = {port for port in design_ports if re.fullmatch(re.escape(bus) + r"\[\d+\]", port)}
        if matched and matched == bits and bits <= ports:
            names.append(bus + "*")
            ports -= bits
    return sorted(names + sorted(ports), key=natural)


def group(commands, design_ports):
    """One command for every set of ports that take the same options."""
    groups = OrderedDict()
    for words in commands:
        if words[0] in GROUPED and words[-1].startswith("[get_ports "):
            key = " ".join(words[:-1])
            groups.setdefault(key, (words[:-1], []))[1].extend(braced(words[-1], "get_ports"))
        else:
            groups.setdefault(" ".join(words), (words, None))
    result = []
    for head, ports in groups.values():
        if ports is None:
            result.append(" ".join(head))
        else:
            result.append(" ".join(head) + " [get_ports {" + " ".join(port_list(ports, design_ports)) + "}]")
    return result


def wrap(line, width=100):
    """Long port lists go on continued lines."""
    if len(line) <= width:
        return line
    lines, current = [], ""
    for word in line.split(" "):
        if current and len(current) + 1 + len(word) > width:
            lines.append(current + " \\")
            current = "    " + word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------
def check(text):
    """Plain SDC commands only, with no reference pin and no file access."""
    for line in text.replace("\\\n", " ").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = split_words(line)
        if words[0] not in COMMANDS:
            raise SdcError(f"command {words[0]} is not plain SDC here: {line}")
        for inner in re.findall(r"\[([A-Za-z_]\w*)\s", line):
            if inner not in GETTERS:
                raise SdcError(f"nested command {inner} is not an object query: {line}")
        if "-reference_pin" in words:
            raise SdcError(f"reference pin left in: {line}")


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------
def banner(text, rule="="):
    return [f"# {rule * 76}", f"# {text}", f"# {rule * 76}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, help="the timer's write_sdc of the level in the mode")
    parser.add_argument("--raw-min", help="the write_sdc of the -min corner's own session, whose -min delays replace the raw file's")
    parser.add_argument("--arrivals", required=True, nargs="+", help="clock arrivals at the reference registers")
    parser.add_argument("--ports", required=True, help="the level's ports, one a line")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--grade", required=True, help="speed grade, such as 1200 for 1.2 GHz")
    parser.add_argument("--period", type=float, required=True, help="the grade's core period in ps")
    parser.add_argument("--source", required=True, help="the level's own constraints")
    parser.add_argument("--database", required=True, help="the routed database that the timer read")
    parser.add_argument("--max-corner", default="slow")
    parser.add_argument("--min-corner", default="fast")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        commands = read_commands(args.raw)
        if args.raw_min:
            # Each corner's delays count from the reference register that a
            # session of that corner alone chooses, as the final timing does.
            def is_min_delay(words):
                return words[0] in ("set_input_delay", "set_output_delay") and "-min" in words
            min_delays = [words for words in read_commands(args.raw_min) if is_min_delay(words)]
            if not min_delays:
                raise SdcError(f"{args.raw_min} holds no -min port delay")
            commands = [words for words in commands if not is_min_delay(words)] + min_delays
        arrivals = {}
        for path in args.arrivals:
            arrivals.update(read_arrivals(path))
        with open(args.ports) as source:
            design_ports = set(source.read().split())
        edges = clock_edges(commands)
        check_period(commands, args.mode, args.period)
        corners = {"-max": args.max_corner, "-min": args.min_corner}

        references = {}
        rewritten = []
        for words in commands:
            if words[0] not in COMMANDS:
                raise SdcError(f"the timer wrote {words[0]}, which has no place in a hand-off SDC")
            if words[0] in ("set_input_delay", "set_output_delay"):
                rewritten += [rewrite(one) for one in resolve_delay(words, arrivals, edges, corners, references)]
            else:
                rewritten.append(rewrite(words))

        # Sections, and port delays by clock
        by_section = OrderedDict((title, []) for title, _ in SECTIONS)
        delays = OrderedDict((clock, []) for clock in edges)
        design = []
        for words in rewritten:
            if words[0] == "current_design":
                design.append(" ".join(words))
            elif words[0] in ("set_input_delay", "set_output_delay"):
                delays[braced(words[words.index("-clock") + 1], "get_clocks")[0]].append(words)
            else:
                title = next(title for title, names in SECTIONS if words[0] in names)
                by_section[title].append(words)

        name = os.path.basename(args.out)
        lines = banner(f"{name} : hand-off constraints of {args.level}, grade {args.grade}, mode {args.mode}")
        lines += [
            f"# Generated by scripts/handoff_sdc.py from {args.source} as the timer read",
            f"# it on {args.database} with a core period of {args.period:g} ps. Do not edit.",
            "# Units are ps and fF.",
            "#",
            "# Each port delay counts from the clock edge at the clock port. The budgets",
            "# of the level's constraints count from a reference register near the mean",
            "# clock arrival, and are resolved here with that register's arrival: the",
            f"# {args.max_corner} corner's for -max and the {args.min_corner} corner's for -min. An input adds the",
            "# late (-max) or early (-min) launch arrival, an output takes off the early",
            "# (-max) or late (-min) capture arrival.",
        ]
        lines += [""] + design
        for title, entries in by_section.items():
            if title == "Port delays":
                for clock, clock_delays in delays.items():
                    if not clock_delays:
                        continue
                    lines += [""] + banner(f"Port delays, {clock}", "-")
                    if clock in references:
                        pin, seen = references[clock]
                        lines.append(f"# Reference register {pin}")
                        lines.append("# clock arrival, early and late: " + ", ".join(
                            f"{number(seen[corner][0])} and {number(seen[corner][1])} ps {corner}"
                            for corner in (args.max_corner, args.min_corner) if corner in seen))
                    lines += [wrap(line) for line in group(clock_delays, design_ports)]
            elif entries:
                lines += [""] + banner(title, "-")
                lines += [wrap(line) for line in group(entries, design_ports)]
        text = "\n".join(lines) + "\n"
        check(text)
    except (SdcError, OSError, KeyError, IndexError, ValueError) as error:
        sys.exit(f"handoff_sdc: {error}")

    with open(args.out, "w") as out:
        out.write(text)
    counted = sum(len(entries) for entries in delays.values())
    print(f"handoff_sdc: {args.out}, {counted} port delays, {len(references)} clocks resolved")


main()
