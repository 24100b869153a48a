#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of both levels, every mode and corner
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SESSION = os.path.join(HERE, "flat_timing.tcl")
SESSION_TIMEOUT = 1800
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]

# Cells without timing that a netlist may still hold
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")
SPEF_MISMATCH = re.compile(r"\.spef line \d+, .*not found", re.I)

# Placed top with estimated parasitics
ESTIMATE_SCRIPT = """\
foreach lef $::env(LEF_FILES) {{
  read_lef $lef
}}
foreach lib $::env(LIB_FILES) {{
  read_liberty $lib
}}
read_def {layout}
read_sdc {sdc}

# Wire estimates as the layout flow sets them
source {rc_tcl}
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file {spef}
write_verilog -remove_cells {{TAPCELL* FILLER*}} {netlist}
"""


def run(command, log_path, environment):
    with open(log_path, "w") as log:
        try:
            finished = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                      env=environment, timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_TIMEOUT} s"
        except OSError as error:
            return str(error)
    if finished.returncode != 0:
        return f"exit {finished.returncode}"
    return None


def tail(path, lines=15):
    try:
        with open(path) as log:
            return "".join(log.readlines()[-lines:])
    except OSError:
        return ""


def estimate(arguments):
    """Write the placed top's netlist and estimated parasitics."""
    folder = os.path.join(arguments.build_dir, "estimate")
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "zrop_place.v")
    spef = os.path.join(folder, "zrop_place.spef")
    script = os.path.join(folder, "estimate.tcl")
    with open(script, "w") as tcl:
        tcl.write(ESTIMATE_SCRIPT.format(layout=arguments.placed_def, sdc=arguments.sdc,
                                         rc_tcl=arguments.rc_tcl, spef=spef, netlist=netlist))
    environment = dict(os.environ, LEF_FILES=" ".join(arguments.lef),
                       LIB_FILES=" ".join(arguments.libs_slow + [arguments.bank_view]),
                       SIGNOFF_MODE="func")
    log = os.path.join(folder, "estimate.log")
    problem = run([arguments.openroad, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                  log, environment)
    if problem:
        raise RuntimeError(f"estimate of the placed top: {problem}\n{tail(log)}")
    return netlist, spef


def session(arguments, mode, corner, files):
    folder = os.path.join(arguments.build_dir, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    summary = os.path.join(folder, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(
        os.environ,
        SIGNOFF_MODE=mode,
        LIB_FILES=" ".join(files["libs"]),
        TOP_NETLIST=files["top_netlist"],
        BANK_NETLIST=files["bank_netlist"],
        TOP_SPEF=files["top_spef"],
        BANK_SPEF=files["bank_spef"],
        SDC_FILE=arguments.sdc,
        RESULT_DIR=folder,
        CLOCK_TREE_BUILT="0" if arguments.placed_def else "1",
    )
    if arguments.bank_share:
        environment["BUS_UNCERTAINTY"] = f"{arguments.bus_uncertainty:g}"
    log = os.path.join(folder, "sta.log")
    problem = run([arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", SESSION],
                  log, environment)

    with open(log) as text:
        content = text.read()
    if not problem:
        boxes = [m for m in BLACK_BOX.findall(content) if not PHYSICAL_ONLY.match(m)]
        mismatches = SPEF_MISMATCH.findall(content)
        if boxes:
            problem = f"cells without timing: {', '.join(sorted(set(boxes)))}"
        elif mismatches:
            problem = f"{len(mismatches)} parasitics that name nothing in the netlist, first: {mismatches[0]}"
    results = {}
    if not problem:
        try:
            with open(summary) as lines:
                for line in lines:
                    words = line.split()
                    if words[0] == "latency":
                        results.setdefault("latency", []).append((words[1], float(words[2])))
                        continue
                    if words[0] == "period":
                        results["period"] = float(words[1])
                        continue
                    if words[0] == "bus":
                        bank, direction, outside, pin = words[1:]
                        results.setdefault("bus", []).append((bank, direction, float(outside), pin))
                        continue
                    check, worst, total, start, end = words
                    results[check] = (float(worst), float(total), start, end)
        except (OSError, ValueError) as error:
            problem = f"unreadable summary: {error}"
        if not {"setup", "hold"} <= set(results):
            problem = problem or "the summary lacks setup or hold"
        if arguments.bank_share and mode == "func" and corner == "SS" and not arguments.placed_def \
                and (len(results.get("bus", [])) != 3 * len(BANKS) or "period" not in results):
            problem = problem or "the summary lacks the time outside the banks"
    return mode, corner, problem, results, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef-slow", required=True)
    parser.add_argument("--top-spef-fast", required=True)
    parser.add_argument("--bank-spef-slow", required=True)
    parser.add_argument("--bank-spef-fast", required=True)
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--build-dir", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--source", default="", help="where the files come from, for the log")
    parser.add_argument("--bank-share", type=float, default=0.0,
                        help="the bank's share of the period on its bus ports, ps; 0 leaves the time outside unchecked")
    parser.add_argument("--fanout-share", type=float, default=0.0,
                        help="the bank's share on its settings and reset inputs, ps")
    parser.add_argument("--bus-uncertainty", type=float, default=27.0, help="setup uncertainty of clk, ps")
    estimate_group = parser.add_argument_group("placed top with estimated parasitics, for development")
    estimate_group.add_argument("--placed-def")
    estimate_group.add_argument("--lef", nargs="+", default=[])
    estimate_group.add_argument("--rc-tcl")
    estimate_group.add_argument("--bank-view", help="bank timing view, for the estimate session")
    arguments = parser.parse_args()
    os.makedirs(arguments.build_dir, exist_ok=True)

    # Inputs
    needed = [arguments.bank_netlist, arguments.bank_spef_slow, arguments.bank_spef_fast, arguments.sdc]
    needed += arguments.libs_slow + arguments.libs_fast
    if arguments.placed_def:
        needed += [arguments.placed_def, arguments.rc_tcl, arguments.bank_view] + arguments.lef
    else:
        needed += [arguments.top_netlist, arguments.top_spef_slow, arguments.top_spef_fast]
    missing = sorted({path or "(a file left unnamed)" for path in needed if not path or not os.path.isfile(path)})
    if missing:
        for path in missing:
            print(f"flat timing: missing {path}")
        print("flat timing: FAIL")
        return 1

    label = ""
    top_netlist = arguments.top_netlist
    top_spef = {"SS": arguments.top_spef_slow, "FF": arguments.top_spef_fast}
    if arguments.placed_def:
        label = "ESTIMATE "
        print("ESTIMATE: placed top, estimated parasitics, ideal clocks. Not a sign-off result.")
        try:
            top_netlist, spef = estimate(arguments)
        except RuntimeError as error:
            print(f"flat timing: FAIL, {error}")
            return 1
        top_spef = {"SS": spef, "FF": spef}
    if arguments.source:
        print(f"flat timing of {arguments.source}: {top_netlist} with {arguments.bank_netlist} at {', '.join(BANKS)}")

    corners = {
        "SS": {"libs": arguments.libs_slow, "bank_spef": arguments.bank_spef_slow},
        "FF": {"libs": arguments.libs_fast, "bank_spef": arguments.bank_spef_fast},
    }
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for mode in arguments.modes:
            for corner, files in corners.items():
                files = dict(files, top_netlist=top_netlist, bank_netlist=arguments.bank_netlist,
                             top_spef=top_spef[corner])
                jobs.append(pool.submit(session, arguments, mode, corner, files))
        outcomes = [job.result() for job in jobs]

    # Results
    failed = False
    for mode, corner, problem, results, log in outcomes:
        if problem:
            failed = True
            print(f"{label}{mode:<6}{corner}  FAIL, {problem}, see {log}")
            continue
        parts = []
        verdict = "pass"
        for check in ("setup", "hold"):
            worst, total, start, end = results[check]
            if worst < 0:
                verdict = "FAIL"
            parts.append(f"{check} WNS {worst:7.1f} ps TNS {total:8.1f} ps ({start} -> {end})")
        failed |= verdict == "FAIL"
        print(f"{label}{mode:<6}{corner}  " + "  ".join(parts) + f"  {verdict}")
        if "latency" in results:
            means = "  ".join(f"{level} {mean:.1f}" for level, mean in results["latency"])
            print(f"{'':<6}{corner}  clock latency, ps: {means}")
        if "bus" in results and corner == "SS":
            for bank, direction, outside, pin in results["bus"]:
                share = arguments.fanout_share if direction == "fanout" else arguments.bank_share
                budget = results["period"] - share
                within = outside <= budget
                failed |= not within
                print(f"{'':<6}{corner}  outside {bank} {direction:<7} {outside:6.1f} ps of {budget:.1f} "
                      f"({pin})  {'pass' if within else 'FAIL'}")

    print(f"{label}flat timing: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
