#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : four-state reset simulation of either level
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import KIT_MODELS, MACRO_MODELS, simulation_copy  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]

# Minimum reset lengths, from the interface specification, section Resets
RESET_CYCLES = {"rst_n_cycles": 16, "presetn_cycles": 8}

# Outputs that must be known from the end of their domain's reset on. A data
# bus is checked only in the cycles where its valid is 1, and the scan
# outputs carry test data only.
CONTROL = {
    "bank": [
        "rsp_side[15]",
        "rsp_side[14]",
        "rsp_side[13:0] with rsp_side[14]",
        "rsp_depth with rsp_side[15]",
        "rsp_stencil with rsp_side[15], X8D24",
    ],
    "top": [
        "desc_ready",
        "fab_rreq_valid",
        "fab_rdat_ready",
        "fab_wr_valid",
        "stat_valid",
        "stat_irq",
        "apb_pready",
        "apb_pslverr",
        "fab_rreq_addr and fab_rreq_beats with fab_rreq_valid",
        "fab_wr_addr and fab_wr_data with fab_wr_valid",
        "stat_tile, stat_encoding and stat_error with stat_valid",
        "apb_prdata in a read access",
    ],
}
BENCH = {"bank": "reset_xcheck_bank_tb", "top": "reset_xcheck_top_tb"}
MODULE = {"bank": "zrop_bank", "top": "zrop"}
RTL_MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/INVx1_ASAP7_75t_R.sv",
              "tb/models/OR2x2_ASAP7_75t_R.sv", "tb/models/OA21x2_ASAP7_75t_R.sv"] + MACRO_MODELS

RESULT = re.compile(r"^xcheck (.+): (\d+) cycles checked, (\d+) unknown, first unknown in cycle (-?\d+)$")
SUMMARY = re.compile(r"^reset xcheck: (\d+) passed, (\d+) failed$")
START = re.compile(r"^xcheck start: outputs unknown before the first edge: ([01])$")
COPY = re.compile(r"^copy .*$")


class CheckError(Exception):
    pass


def file_list(level, rtl, netlist, build, kit_models):
    if netlist:
        files = [Path(kit_models) / name for name in KIT_MODELS]
        files += [ROOT / name for name in MACRO_MODELS]
        if not Path(netlist).is_file():
            raise CheckError(f"missing netlist {netlist}")
        files.append(simulation_copy(netlist, build))
    else:
        # Packages are compiled ahead of the modules that import them.
        ordered = sorted(rtl, key=lambda name: not name.endswith("_pkg.sv"))
        files = [Path(name) if Path(name).is_absolute() else ROOT / name for name in ordered]
        files += [ROOT / name for name in RTL_MODELS]
    files += [ROOT / "tests/xcheck/reset_xcheck_pkg.sv", ROOT / f"tests/xcheck/{BENCH[level]}.sv"]
    for name in files:
        if not Path(name).is_file():
            raise CheckError(f"missing {name}")
    return files


def simulate(level, files, run_name, build, gate, timeout):
    variable = "SIM_GATE" if gate else "SIM_RTL"
    command = os.environ.get(variable)
    if not command:
        raise CheckError(f"{variable} names no simulator command")
    listing = build / f"{run_name}.f"
    lines = [str(name) for name in files]
    lines += [f"+{name}={cycles}" for name, cycles in RESET_CYCLES.items()]
    listing.write_text("\n".join(lines) + "\n")

    log = build / f"{run_name}.log"
    arguments = shlex.split(command.format(files=listing, top=BENCH[level]))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(arguments, cwd=build, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation passed its {timeout} s limit, see {log}")
        except FileNotFoundError:
            raise CheckError(f"no simulator {arguments[0]}")
    return status, log.read_text().splitlines(), log


def judge(level, status, lines, log):
    results = {}
    summary = None
    start = None
    for line in lines:
        line = line.strip()
        match = RESULT.match(line)
        if START.match(line):
            start = START.match(line).group(1)
            print(f"  {line}")
        elif match:
            results[match.group(1)] = [int(value) for value in match.groups()[1:]]
        elif SUMMARY.match(line):
            summary = tuple(int(value) for value in SUMMARY.match(line).groups())
        elif COPY.match(line) or line.startswith("xcheck "):
            print(f"  {line}")

    # A run whose outputs are already known before the first edge did not
    # start from X, so it proves nothing.
    failures = []
    if start != "1":
        failures.append(f"the outputs were not unknown at the start, see {log}")
    for name in CONTROL[level]:
        if name not in results:
            failures.append(f"{name}: no result in {log}")
            continue
        checked, unknown, first = results[name]
        verdict = "pass" if checked > 0 and unknown == 0 else "FAIL"
        print(f"{level} {name}: {checked} cycles checked, {unknown} unknown: {verdict}")
        if verdict != "pass":
            failures.append(f"{name}: {unknown} unknown of {checked}, first in cycle {first} after the reset")
    for name in sorted(set(results) - set(CONTROL[level])):
        failures.append(f"{name}: reported by the bench but not listed as a control output")
    if summary is None:
        failures.append(f"no summary line in {log}")
    elif summary != (len(CONTROL[level]) - len(failures), len(failures)):
        failures.append(f"summary {summary} disagrees with the signal results")
    if status != 0:
        failures.append(f"simulator exit status {status}, see {log}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CONTROL))
    parser.add_argument("--rtl", nargs="*", default=[], help="the level's RTL files")
    parser.add_argument("--netlist", help="a placed netlist of the bank, run in place of the RTL")
    parser.add_argument("--name", help="name of the run's files in the build folder")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "sim_checks"))
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    build = Path(arguments.build_dir).resolve()
    build.mkdir(parents=True, exist_ok=True)
    source = "netlist" if arguments.netlist else "rtl"
    run_name = arguments.name or f"reset_xcheck_{arguments.level}_{source}"
    title = f"reset xcheck {arguments.level} {source}"

    try:
        if arguments.netlist and arguments.level != "bank":
            raise CheckError("only the bank runs from its netlist")
        if not arguments.netlist and not arguments.rtl:
            raise CheckError("no RTL files given")
        files = file_list(arguments.level, arguments.rtl, arguments.netlist, build, arguments.kit_models)
        status, lines, log = simulate(arguments.level, files, run_name, build, bool(arguments.netlist),
                                      arguments.timeout)
        failures = judge(arguments.level, status, lines, log)
    except CheckError as error:
        print(f"{title}: {error}")
        print(f"{title}: FAIL")
        return 1

    for failure in failures:
        print(f"{title}: {failure}")
    print(f"{title}: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
