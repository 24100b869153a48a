#!/usr/bin/env python3
# ============================================================================
# run_ctl_test.py : lint and simulate the spine control unit test
# ============================================================================

import argparse
import re
import shutil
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


def fail(message, log=None):
    if log is not None and Path(log).exists():
        print(Path(log).read_text()[-4000:])
    print(f"ctl: {message}")
    print("ctl: 0 passed, 1 failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "ctl_test"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rtl", type=Path, default=ROOT, help="tree whose rtl/ folder is tested")
    arguments = parser.parse_args()
    rtl_root = arguments.rtl.resolve()
    sources = [str(rtl_root / name) if name.startswith("rtl/") else name for name in CONTROL_RTL]

    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator not found")
    for name in sources + [TESTBENCH]:
        if not (ROOT / name).is_file():
            fail(f"missing {name}")

    build = Path(arguments.build_dir)
    build.mkdir(parents=True, exist_ok=True)

    # Lint
    lint_log = build / "lint.log"
    status = run([verilator, "--lint-only", "-Wall", "--top-module", "zrop_control"] + sources,
                 lint_log, 300)
    if status != 0:
        fail("lint of the control RTL failed", lint_log)

    # Build
    build_log = build / "build.log"
    model_dir = build / "obj"
    status = run([verilator, "--binary", "--timing", "--timescale", "1ps/1ps",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
                  "--top-module", "zrop_control_tb", "-Mdir", str(model_dir),
                  "-j", str(arguments.jobs)] + sources + [TESTBENCH],
                 build_log, 1200)
    if status != 0:
        fail("testbench build failed", build_log)

    # Simulate
    sim_log = build / "sim.log"
    status = run([str(model_dir / "Vzrop_control_tb")], sim_log, 600)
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
