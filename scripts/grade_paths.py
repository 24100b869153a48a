#!/usr/bin/env python3
# ============================================================================
# grade_paths.py : failing setup endpoints of both levels by class
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import flat_timing  # noqa: E402

SESSION = os.path.join(HERE, "grade_paths.tcl")
LEVELS = ["bank", "top", "flat"]
NEAR_BANKS = {"u_bank0", "u_bank2"}
ICG_WHEN = 'when : "(ENA) + (!ENA * SE)";'
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")


class GradeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Each rule is (class, side, pattern), tried in order. The side says which
# name the pattern reads: "end" the endpoint's register, macro or port,
# "start" the startpoint's, "end_port" and "start_port" only a port of the
# level. Names inside a bank are taken without their u_bankN prefix.

BANK_RULES = [
    ("port registers",          "end_port",   r"^rsp_"),
    ("port registers",          "start_port", r"^(req_|cfg_|rst_n$|scan_)"),
    ("SRAM read paths",         "start",      r"^g_pair\[\d\]\.u_pair\.u_(depth|stencil)\."),
    ("SRAM write and address",  "end",        r"^g_pair\[\d\]\.u_pair\."),
    ("merge loop",              "end",        r"^u_merge\."),
    ("range tracker",           "end",        r"^u_range\."),
    ("conversion lanes",        "end",        r"^(convert_|u_convert)"),
    ("resolve",                 "end",        r"^(resolve_|u_resolve)"),
    ("port registers",          "end",        r"^(in_depth|in_stencil|in_ctrl|source_format|destination_format|"
                                              r"resolve_mode|bank_rst_n|rsp_depth|rsp_stencil)"),
    ("drain and bank control",  "end",        r"^(u_drain\.|drain_|word_valid)"),
]

TOP_RULES = [
    ("reset",                       "end",        r"^u_control\.u_reset_ctrl\."),
    ("reset",                       "start_port", r"^(rst_n|presetn)$"),
    ("control, APB, completion",    "end",        r"^u_control\."),
    ("fabric ports",                "end_port",   r"^fab_"),
    ("descriptor and status ports", "end_port",   r"^(desc_|stat_)"),
    ("control, APB, completion",    "end_port",   r"^apb_"),
    ("fabric ports",                "start_port", r"^fab_"),
    ("descriptor and status ports", "start_port", r"^(desc_|stat_)"),
    ("control, APB, completion",    "start_port", r"^apb_"),
    ("decoder",                     "end",        r"^u_engine\.u_front\.u_decoder\."),
    ("stencil repack",              "end",        r"^u_engine\.u_back\.u_encoder\.u_stencil\."),
    ("encoder",                     "end",        r"^u_engine\.u_back\.u_encoder\."),
    ("range combine",               "end",        r"^u_engine\.u_back\.u_(combine|store)\."),
    ("back end",                    "end",        r"^u_engine\.u_back\."),
    ("request register",            "end",        r"^u_engine\.(req_|u_request_gate\.)"),
    ("front end",                   "end",        r"^u_engine\.u_front\."),
]

OTHER = "other"


def bank_of(pin):
    match = re.match(r"^(u_bank[0-3])/", pin)
    return match.group(1) if match else None


def match_rules(rules, path, start, end):
    for name, side, pattern in rules:
        if side == "end_port" and path["end_kind"] == "port" and re.search(pattern, end):
            return name
        if side == "start_port" and path["start_kind"] == "port" and re.search(pattern, start):
            return name
        if side == "end" and re.search(pattern, end):
            return name
        if side == "start" and re.search(pattern, start):
            return name
    return None


def classify(level, path, spares):
    start = spares.get(path["startpoint"], path["startpoint"])
    end = spares.get(path["endpoint"], path["endpoint"])

    # A spare register takes its class from the register it joins, so one
    # that the spare table does not name has none.
    if re.search(r"(^|/)spare_", end):
        return None
    if level == "bank":
        return match_rules(BANK_RULES, path, start, end)

    # Bank buses
    # The bank of a path is read from its pins, since a view's pin and a
    # flat bank register both stand under u_bankN/.
    start_bank = bank_of(path["start_pin"])
    end_bank = bank_of(path["end_pin"])
    if end_bank and end_bank != start_bank:
        return "bank bus to " + ("near banks" if end_bank in NEAR_BANKS else "far banks")
    if start_bank and start_bank != end_bank:
        return "bank bus from " + ("near banks" if start_bank in NEAR_BANKS else "far banks")
    if end_bank:
        inner = dict(path, start_kind="register", end_kind="register")
        name = match_rules(BANK_RULES, inner, start[len(end_bank) + 1:], end[len(end_bank) + 1:])
        return f"bank {name}" if name else None
    return match_rules(TOP_RULES, path, start, end)


def read_spares(path):
    """Map every used spare register to the design register it joins."""
    if not path:
        return {}
    joins = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if not {"spare", "joins"} <= set(header):
            raise GradeError(f"{path}: no spare and joins columns")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise GradeError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            row = dict(zip(header, fields))
            joins[row["spare"]] = row["joins"]
    named = {}
    for spare in joins:
        target, seen = spare, set()
        while target in joins and target not in seen:
            seen.add(target)
            target = joins[target]
        if target in joins:
            raise GradeError(f"{path}: the spares joined from {spare} go round in a loop")
        named[spare] = target
    return named


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
CAPTURE_LINE = re.compile(rf"^\s*({NUMBER})\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock \S+ \((rise|fall) edge\)\s*$")
TIME_STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(clock network delay \((propagated|ideal)\)|"
                       r"input external delay|output external delay|clock uncertainty|"
                       r"clock reconvergence pessimism|library setup time|clock gating setup time|"
                       r"data check setup time|max_delay|path delay)\s*$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+data (arrival|required) time\s*$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((VIOLATED|MET)\)\s*$")
POINT_HEAD = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?\s*$")
POINT_NOTE = re.compile(r"^\s+\((.*)\)\s*$")


def parse_report(path):
    """Every path of a full report of report_checks, with its points."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise GradeError(f"no report {path}: {error}")
    paths = []
    current = None
    stage = None
    for number, line in enumerate(lines, 1):
        where = f"{path} line {number}"
        stripped = line.strip()
        head = POINT_HEAD.match(line)
        if head:
            kind, name, note = head.groups()
            if kind == "Startpoint":
                if current and stage != "done":
                    raise GradeError(f"{where}: a path ends without its slack")
                current = {"startpoint": name, "start_note": note, "points": []}
                paths.append(current)
                stage = "head"
            elif current is None or stage != "head" or "endpoint" in current:
                raise GradeError(f"{where}: an endpoint without its startpoint")
            else:
                current["endpoint"] = name
                current["end_note"] = note
            continue
        if current is None:
            if stripped in ("", "No paths found."):
                continue
            # OpenSTA notes there that clk and pclk have no common period,
            # which their bounded crossings make true.
            if stripped == "Warning 1010: No common period was found between clocks clk and pclk.":
                continue
            raise GradeError(f"{where}: text before the first path: {stripped}")
        note = POINT_NOTE.match(line)
        if stage == "head" and note:
            key = "end_note" if "endpoint" in current else "start_note"
            if current.get(key):
                raise GradeError(f"{where}: a second description of one point")
            current[key] = note.group(1)
            continue
        if not stripped or set(stripped) == {"-"}:
            continue
        if stage == "head":
            if stripped.startswith("Path Group: "):
                current["group"] = stripped.split(": ", 1)[1]
            elif stripped.startswith("Path Type: "):
                current["type"] = stripped.split(": ", 1)[1]
            elif stripped.split() == ["Delay", "Time", "Description"]:
                stage = "arrival"
            else:
                raise GradeError(f"{where}: unknown line in a path's head: {stripped}")
            continue
        if stage == "arrival":
            pin = PIN_LINE.match(line)
            total = TOTAL_LINE.match(line)
            if pin:
                delay, time, edge, name, cell = pin.groups()
                current["points"].append({"delay": float(delay), "time": float(time), "edge": edge,
                                          "pin": name, "cell": cell})
            elif total and total.group(2) == "arrival":
                current["arrival"] = float(total.group(1))
                stage = "required"
            elif not (CLOCK_LINE.match(line) or TIME_STEP.match(line)):
                raise GradeError(f"{where}: unknown line in a data path: {stripped}")
            continue
        if stage == "required":
            total = TOTAL_LINE.match(line)
            slack = SLACK_LINE.match(line)
            if slack:
                current["slack"] = float(slack.group(1))
                stage = "done"
            elif total:
                if total.group(2) == "required":
                    current["required_time"] = float(total.group(1))
            elif not (CLOCK_LINE.match(line) or TIME_STEP.match(line) or CAPTURE_LINE.match(line)):
                raise GradeError(f"{where}: unknown line in a required time: {stripped}")
            continue
        raise GradeError(f"{where}: text after a path's slack: {stripped}")
    if current and stage != "done":
        raise GradeError(f"{path}: the last path ends without its slack, so the report is cut short")
    for entry in paths:
        check(entry, path)
    return paths


def check(entry, report):
    name = f"{report}: the path to {entry.get('endpoint', '?')}"
    for key in ("endpoint", "group", "type", "arrival", "required_time", "slack"):
        if key not in entry:
            raise GradeError(f"{name} has no {key}")
    if entry["type"] != "max":
        raise GradeError(f"{name} is of type {entry['type']}, not max")
    points = entry["points"]
    if len(points) < 2:
        raise GradeError(f"{name} has {len(points)} pins on its data path")
    if abs(points[-1]["time"] - entry["arrival"]) > 0.02:
        raise GradeError(f"{name}: the last pin is not at the arrival time")
    if abs(entry["required_time"] - entry["arrival"] - entry["slack"]) > 0.02:
        raise GradeError(f"{name}: required less arrival is not the slack")
    entry["start_kind"] = "port" if points[0]["cell"] == "in" else "register"
    entry["end_kind"] = "port" if points[-1]["cell"] == "out" else "register"
    entry["start_pin"] = points[0]["pin"]
    entry["end_pin"] = points[-1]["pin"]


def instance(point):
    if point["cell"] in ("in", "out"):
        return None
    return point["pin"].rsplit("/", 1)[0]


def measure(entry):
    """Cell and net shares, depth and repeaters of a path's data path."""
    points = entry["points"]
    cell = net = repeater = 0.0
    logic_cells = repeater_cells = 0

    # An input port's line carries the delay of its driving cell, which
    # counts as a cell of the data path.
    begin = points[0]["time"]
    if entry["start_kind"] == "port":
        cell = points[0]["delay"]
        begin -= points[0]["delay"]
    for previous, point in zip(points, points[1:]):
        if instance(point) is not None and instance(point) == instance(previous):
            cell += point["delay"]
            if previous is points[0]:
                continue
            if REPEATER.match(point["cell"]):
                repeater += point["delay"]
                repeater_cells += 1
            else:
                logic_cells += 1
        else:
            net += point["delay"]
    data = points[-1]["time"] - begin
    if abs(cell + net - data) > 0.02 * len(points):
        raise GradeError(f"the delays of the path to {entry['endpoint']} add up to {cell + net:.2f} ps, "
                         f"not its {data:.2f} ps")
    entry.update(data_ps=data, cell_ps=cell, net_ps=net, repeater_ps=repeater,
                 logic_cells=logic_cells, repeater_cells=repeater_cells)


def read_summary(path, period):
    values = {}
    try:
        with open(path) as summary:
            lines = summary.read().splitlines()
    except OSError as error:
        raise GradeError(f"no summary {path}: {error}")
    if not lines or lines[-1] != "end":
        raise GradeError(f"{path} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        try:
            if words[0] in ("period", "wns", "tns"):
                values[words[0]] = float(words[1])
            elif words[0] == "failing":
                values["failing"] = int(words[1])
            elif words[0] == "reference":
                values["reference"] = (words[1], float(words[2]))
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError):
            raise GradeError(f"{path} line {number}: cannot read {line!r}")
    for key in ("period", "wns", "tns", "failing", "reference"):
        if key not in values:
            raise GradeError(f"{path} has no {key}")
    if abs(values["period"] - period) > 0.01:
        raise GradeError(f"{path}: clk has {values['period']} ps, not the {period} ps asked for")
    return values


MIN_PERIOD_LINE = re.compile(rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \(VIOLATED\)$")


def read_min_period(path):
    try:
        with open(path) as report:
            lines = [line.strip() for line in report]
    except OSError as error:
        raise GradeError(f"no report {path}: {error}")
    pins = []
    for number, line in enumerate(lines, 1):
        if not line or set(line) == {"-"} or line.split() in (["Min"], ["Pin", "Period", "Period", "Slack"]):
            continue
        match = MIN_PERIOD_LINE.match(line)
        if not match:
            raise GradeError(f"{path} line {number}: cannot read {line!r}")
        pins.append((match.group(1), float(match.group(3)), float(match.group(4))))
    return pins


def read_unannotated(path):
    try:
        with open(path) as report:
            lines = [line.strip() for line in report if line.strip()]
    except OSError as error:
        raise GradeError(f"no report {path}: {error}")
    pins = set()
    counted = None
    for line in lines:
        found = re.match(r"^Found (\d+) (partially )?unannotated drivers\.$", line)
        if found:
            if not found.group(2):
                counted = int(found.group(1))
            continue
        pins.add(line)
    if counted is None or counted > len(pins):
        raise GradeError(f"{path} does not list its unannotated drivers")
    return pins


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def flat_libraries(libraries, folder):
    """Copies of the sequential libraries without the clock gate's condition."""
    os.makedirs(folder, exist_ok=True)
    result = []
    for library in libraries:
        if "_SEQ_" not in os.path.basename(library):
            result.append(library)
            continue
        copy = os.path.join(folder, os.path.basename(library))
        with open(library) as source:
            text = source.read()
        if ICG_WHEN not in text:
            raise GradeError(f"{library}: no clock gate condition to remove")
        kept = "".join(line for line in text.splitlines(keepends=True) if ICG_WHEN not in line)
        with open(copy, "w") as target:
            target.write(kept)
        result.append(copy)
    return result


def session_environment(level, arguments, folder):
    environment = dict(os.environ, GRADE_LEVEL=level, RESULT_DIR=folder, SIGNOFF_MODE=arguments.mode,
                       CORE_PERIOD=f"{arguments.period:g}", STAGE_SCRIPT=SESSION,
                       STAGE_OUT=os.path.join(folder, "grade_summary.txt"))
    if level == "bank":
        environment.update(LIB_FILES=" ".join(arguments.libs), NETLIST=arguments.bank_netlist, TOP="zrop_bank",
                           SPEF_FILE=arguments.bank_spef, SDC_FILE=arguments.bank_sdc)
    elif level == "top":
        environment.update(LIB_FILES=" ".join(arguments.libs + [arguments.bank_view]), TOP="zrop",
                           NETLIST=arguments.top_netlist, SPEF_FILE=arguments.top_spef, SDC_FILE=arguments.top_sdc)
    else:
        libraries = flat_libraries(arguments.libs, os.path.join(arguments.build_dir, "libs"))
        environment.update(FLAT_SESSION=flat_timing.SESSION, LIB_FILES=" ".join(libraries),
                           TOP_NETLIST=arguments.top_netlist, BANK_NETLIST=arguments.bank_netlist,
                           TOP_SPEF=arguments.top_spef, BANK_SPEF=arguments.bank_spef,
                           SDC_FILE=arguments.top_sdc, CLOCK_TREE_BUILT="1")
    return environment


RUN_END = re.compile(r"^The run ends: (.*)\.$")
CHECK_LINE = re.compile(r"^Check (\w+): (pass|fail)(?:, (.*))?$")


def run_session(level, arguments):
    folder = os.path.join(arguments.build_dir, level)
    os.makedirs(folder, exist_ok=True)
    for name in ("failing.rpt", "min_period.rpt", "grade_summary.txt", "annotation.txt", "session.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    environment = session_environment(level, arguments, folder)
    log = os.path.join(folder, "session.log")
    command = shlex.split(arguments.router) + [arguments.wrapper or SESSION]
    with open(log, "w") as output:
        try:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                      cwd=ROOT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise GradeError(f"{level}: the session passed its {arguments.timeout} s limit, see {log}")
        except OSError as error:
            raise GradeError(f"{level}: the router did not start: {error}")
    return folder, judge_log(level, log, finished.returncode, arguments.wrapper)


def judge_log(level, log, status, wrapped):
    """The router's failed end checks, once the session is seen to have run whole."""
    try:
        with open(log) as text:
            content = text.read()
    except OSError as error:
        raise GradeError(f"{level}: no session log {log}: {error}")
    lines = content.splitlines()

    # The router ends with 1 when its own end checks fail, which a layout
    # that misses setup at this period must do. Only a run that ended on its
    # checks counts, and the summary is read for the rest.
    # A session without the wrapper, such as OpenSTA's, must end with 0.
    ends = [match.group(1) for match in map(RUN_END.match, lines) if match]
    if not wrapped:
        if status != 0:
            raise GradeError(f"{level}: the session ended {status}, see {log}\n{flat_timing.tail(log)}")
    elif status not in (None, 0, 1) or not ends or ends[-1] not in ("pass", "fail"):
        state = ends[-1] if ends else "no end"
        raise GradeError(f"{level}: the session ended {status} ({state}), see {log}\n{flat_timing.tail(log)}")
    if re.search(r"^(Error|\[ERROR)", content, re.M):
        raise GradeError(f"{level}: the session logged an error, see {log}")
    boxes = [m for m in flat_timing.BLACK_BOX.findall(content) if not flat_timing.PHYSICAL_ONLY.match(m)]
    if boxes:
        raise GradeError(f"{level}: cells without timing: {', '.join(sorted(set(boxes)))}")
    mismatches = flat_timing.SPEF_MISMATCH.findall(content)
    if mismatches:
        raise GradeError(f"{level}: {len(mismatches)} parasitics name nothing in the netlist, "
                         f"first: {mismatches[0]}")
    return [match.groups() for match in map(CHECK_LINE.match, lines) if match and match.group(2) == "fail"]


def grade(level, arguments, spares):
    if arguments.reuse:
        folder = os.path.join(arguments.build_dir, level)
        verdicts = judge_log(level, os.path.join(folder, "session.log"), None)
    else:
        folder, verdicts = run_session(level, arguments)
    summary = read_summary(os.path.join(folder, "grade_summary.txt"), arguments.period)
    paths = parse_report(os.path.join(folder, "failing.rpt"))
    limits = read_min_period(os.path.join(folder, "min_period.rpt"))
    unannotated = read_unannotated(os.path.join(folder, "annotation.txt"))

    failing = [entry for entry in paths if entry["slack"] < 0]
    ends = [entry["end_pin"] for entry in failing]
    if len(set(ends)) != len(ends):
        raise GradeError(f"{level}: an endpoint is listed twice")
    if len(failing) != summary["failing"]:
        raise GradeError(f"{level}: the report holds {len(failing)} failing endpoints, "
                         f"the timer counts {summary['failing']}")
    if failing:
        if abs(min(entry["slack"] for entry in failing) - summary["wns"]) > 0.01:
            raise GradeError(f"{level}: the worst path of the report is not the WNS")
        total = sum(entry["slack"] for entry in failing)
        if abs(total - summary["tns"]) > 0.01 * len(failing):
            raise GradeError(f"{level}: the failing endpoints add up to {total:.2f} ps, "
                             f"the TNS is {summary['tns']:.2f} ps")

    for entry in failing:
        bare = [point["pin"] for point in entry["points"] if point["pin"] in unannotated]
        if bare:
            raise GradeError(f"{level}: the path to {entry['endpoint']} runs through {bare[0]}, "
                             f"whose net has no parasitics")
        measure(entry)
        entry["class"] = classify(level, entry, spares)
    return {"level": level, "summary": summary, "failing": failing, "verdicts": verdicts, "limits": limits}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def classes(result, other):
    groups = {}
    for entry in result["failing"]:
        name = entry["class"]
        if name is None:
            if not other:
                raise GradeError(f"{result['level']}: {entry['endpoint']} (from {entry['startpoint']}) "
                                 f"matches no class")
            name = OTHER
        groups.setdefault(name, []).append(entry)
    rows = []
    for name, entries in groups.items():
        worst = min(entries, key=lambda entry: entry["slack"])
        rows.append((name, entries, worst))
    rows.sort(key=lambda row: row[2]["slack"])
    return rows


def write_tsv(result, rows, folder):
    path = os.path.join(folder, f"{result['level']}.tsv")
    columns = ["class", "endpoint", "startpoint", "slack_ps", "data_ps", "cell_ps", "net_ps", "repeater_ps",
               "logic_cells", "repeater_cells", "wire_share", "group"]
    with open(path, "w") as table:
        table.write("\t".join(columns) + "\n")
        for name, entries, _ in rows:
            for entry in sorted(entries, key=lambda entry: entry["slack"]):
                share = entry["net_ps"] / entry["data_ps"] if entry["data_ps"] else 0.0
                values = [name, entry["endpoint"], entry["startpoint"], f"{entry['slack']:.2f}",
                          f"{entry['data_ps']:.2f}", f"{entry['cell_ps']:.2f}", f"{entry['net_ps']:.2f}",
                          f"{entry['repeater_ps']:.2f}", str(entry["logic_cells"]), str(entry["repeater_cells"]),
                          f"{share:.3f}", entry["group"]]
                table.write("\t".join(values) + "\n")
    return path


def print_table(result, rows, path):
    summary = result["summary"]
    print(f"== {result['level']}: WNS {summary['wns']:.1f} ps, TNS {summary['tns']:.1f} ps, "
          f"{summary['failing']} failing endpoints (port budgets from {summary['reference'][0]}, "
          f"clock at {summary['reference'][1]:.1f} ps)")
    for check, _, text in result["verdicts"]:
        print(f"   router check {check}: fail, {text}")
    for pin, minimum, slack in result["limits"]:
        print(f"   minimum period at {pin}: {minimum:.2f} ps, slack {slack:.2f} ps")
    if not rows:
        print("   no failing endpoint")
        return
    header = f"   {'class':<34}{'ends':>5}{'worst ps':>10}{'depth':>8}{'wire':>7}{'repeaters':>16}"
    print(header)
    for name, entries, worst in rows:
        depth = f"{worst['logic_cells']}+{worst['repeater_cells']}"
        wire = worst["net_ps"] / worst["data_ps"]
        repeaters = f"{worst['repeater_ps']:.1f} ps {worst['repeater_ps'] / worst['data_ps']:.0%}"
        print(f"   {name:<34}{len(entries):>5}{worst['slack']:>10.1f}{depth:>8}{wire:>7.1%}{repeaters:>16}")
    print("   worst path of each class")
    for name, _, worst in rows:
        print(f"   {name:<34}{worst['startpoint']} -> {worst['endpoint']}")
    for name, entries, _ in rows:
        if name == OTHER:
            print(f"   {OTHER} ({len(entries)}):")
            for entry in entries:
                print(f"      {entry['startpoint']} -> {entry['endpoint']}  {entry['slack']:.1f} ps")
    print(f"   every endpoint: {path}")


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--bank-view", required=True, help="the bank's slow timing view, for the top alone")
    parser.add_argument("--bank-sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="slow cell and macro libraries")
    parser.add_argument("--spares", help="the change's table of used spares (spare, role, joins)")
    parser.add_argument("--period", type=float, default=833.0, help="core clock period, ps")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--router", default="sta -no_init -no_splash -threads 1 -exit",
                        help="the timer's command line, less its script; OpenSTA, as for flat timing")
    parser.add_argument("--reuse", action="store_true", help="grade the sessions already in the build folder")
    parser.add_argument("--wrapper", help="a session script around the timing script, which ends on its checks")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=flat_timing.SESSION_TIMEOUT)
    parser.add_argument("--no-other", action="store_true", help="fail on an endpoint that no class takes")
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "grade_paths"))
    arguments = parser.parse_args()

    for name in ("bank_netlist", "bank_spef", "bank_view", "bank_sdc", "top_netlist", "top_spef", "top_sdc",
                 "spares", "wrapper", "build_dir"):
        value = getattr(arguments, name)
        if value:
            setattr(arguments, name, os.path.abspath(value))
    arguments.libs = [os.path.abspath(library) for library in arguments.libs]
    inputs = [arguments.bank_netlist, arguments.bank_spef, arguments.bank_sdc, arguments.top_sdc] + arguments.libs
    if {"top", "flat"} & set(arguments.levels):
        inputs += [arguments.top_netlist, arguments.top_spef]
    if "top" in arguments.levels:
        inputs.append(arguments.bank_view)
    if arguments.spares:
        inputs.append(arguments.spares)
    missing = sorted(path for path in inputs if not os.path.isfile(path))
    if missing:
        for path in missing:
            print(f"grade paths: missing {path}")
        print("grade paths: FAIL")
        return 1
    os.makedirs(arguments.build_dir, exist_ok=True)

    print(f"grade paths: {arguments.mode} mode, clk at {arguments.period:g} ps")
    if arguments.reuse:
        print(f"   the sessions already in {os.path.relpath(arguments.build_dir, ROOT)}")
    for path in inputs:
        if path not in arguments.libs:
            print(f"   {digest(path)}  {os.path.relpath(path, ROOT)}")

    try:
        spares = read_spares(arguments.spares)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = {level: pool.submit(grade, level, arguments, spares) for level in arguments.levels}
            results = {}
            problems = []
            for level, job in jobs.items():
                try:
                    results[level] = job.result()
                except GradeError as error:
                    problems.append(str(error))
        if problems:
            raise GradeError("\n".join(problems))
        for level in arguments.levels:
            rows = classes(results[level], not arguments.no_other)
            path = write_tsv(results[level], rows, arguments.build_dir)
            print_table(results[level], rows, os.path.relpath(path, ROOT))
    except GradeError as error:
        print(f"grade paths: FAIL, {error}")
        return 1
    print("grade paths: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
