#!/usr/bin/env python3
# ============================================================================
# run_ctl_test.py : lint and simulate the spine control unit test
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

CONTROL_RTL = [
    "rtl/lib/zrop_sync.sv",
    "rtl/lib/zrop_reset_sync.sv",
    "rtl/lib/zrop_clock_gate.sv",
    "tb/models/ICGx1_ASAP7_75t_R.sv",
    "tb/models/INVx1_ASAP7_75t_R.sv",
    "tb/models/OR2x2_ASAP7_75t_R.sv",
    "tb/models/OA21x2_ASAP7_75t_R.sv",
    "rtl/spine/zrop_reset_ctrl.sv",
    "rtl/spine/zrop_apb_regs.sv",
    "rtl/spine/zrop_settings_cdc.sv",
    "rtl/spine/zrop_status_cdc.sv",
    "rtl/spine/zrop_completion.sv",
    "rtl/spine/zrop_control.sv",
]
TESTBENCH = "tests/ctl/zrop_control_tb.sv"
SUMMARY = re.compile(r"^ctl: (\d+) passed, (\d+) failed$")


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# LINT_RTL and SIM_RTL hold the lint and simulator commands with {files} and
# {top}, as make sets them.
def command(variable, kind, files, top):
    text = os.environ.get(variable, "")
    if not text:
        fail(f"no {kind} command in {variable}")
    return shlex.split(text.replace("{files}", str(files)).replace("{top}", top))


def fail(message, log=None):
    if log is not None and Path(log).exists():
        print(Path(log).read_text()[-4000:])
    print(f"ctl: {message}")
    print("ctl: 0 passed, 1 failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "ctl_test"))
    parser.add_argument("--rtl", type=Path, default=ROOT, help="tree whose rtl/ folder is tested")
    arguments = parser.parse_args()
    rtl_root = arguments.rtl.resolve()
    sources = [str(rtl_root / name) if name.startswith("rtl/") else str(ROOT / name) for name in CONTROL_RTL]

    for name in sources + [TESTBENCH]:
        if not (ROOT / name).is_file():
            fail(f"missing {name}")

    build = Path(arguments.build_dir).resolve()
    build.mkdir(parents=True, exist_ok=True)
    lint_files = build / "lint.f"
    lint_files.write_text("\n".join(sources) + "\n")
    bench_files = build / "files.f"
    bench_files.write_text("\n".join(["--timescale 1ps/1ps"] + sources + [str(ROOT / TESTBENCH)]) + "\n")
    lint = command("LINT_RTL", "lint", lint_files, "zrop_control")
    simulate = command("SIM_RTL", "simulator", bench_files, "zrop_control_tb")

    # Lint
    lint_log = build / "lint.log"
    status = run(lint, lint_log, 300)
    if status != 0:
        fail("lint of the control RTL failed", lint_log)

    # Simulate
    sim_log = build / "sim.log"
    status = run(simulate, sim_log, 600)
    if status is None:
        fail("simulation timed out", sim_log)

    output = sim_log.read_text()
    for line in output.splitlines():
        if line.startswith("FAIL") or line.startswith("snapshot age"):
            print(line)
    counts = [SUMMARY.match(line) for line in output.splitlines()]
    counts = [match for match in counts if match]
    if not counts:
        fail("no result line in the simulation log", sim_log)
    passed = int(counts[-1].group(1))
    failed = int(counts[-1].group(2))
    if status != 0 and failed == 0:
        fail(f"simulation exited with {status}", sim_log)

    print(f"ctl: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and status == 0 else 1)


if __name__ == "__main__":
    main()
