#!/usr/bin/env python3
# ============================================================================
# partial_rates.py : partial-copy rate by merge buffer entry count
# ============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIGURES = {
    "partial": re.compile(r"^FIGURE partial_cycles_per_tile ([0-9.]+)$", re.M),
    "partial_s8": re.compile(r"^FIGURE partial_s8_cycles_per_tile ([0-9.]+)$", re.M),
}
ENTRIES_LINE = re.compile(r"localparam int MERGE_ENTRIES = \d+;")


# ----------------------------------------------------------------------------
# Scratch copies of the RTL
# ----------------------------------------------------------------------------
def build_copy(entries, design, build_dir):
    work = build_dir / f"entries_{entries}"
    files = []
    for name in design["files"]:
        source = ROOT / name
        target = work / name
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if name.endswith("zrop_pkg.sv"):
            text, count = ENTRIES_LINE.subn(f"localparam int MERGE_ENTRIES = {entries};", text)
            if count != 1:
                raise SystemExit(f"{name}: expected one MERGE_ENTRIES line, found {count}")
        target.write_text(text)
        files.append(str(target))
    files += [str(ROOT / name) for name in design["bench"]["files"]]
    files += [str(path) for path in sorted((ROOT / "tb" / "models").glob("*.sv"))]
    (work / "files.f").write_text("\n".join(files) + "\n")
    return work


def simulate(entries, design, build_dir, command):
    work = build_copy(entries, design, build_dir)
    words = [word.replace("{files}", str(work / "files.f")).replace("{top}", design["bench"]["top"])
             for word in shlex.split(command)]
    log = work / "partial_rate.log"
    with open(log, "w") as out:
        subprocess.run(words + ["+test=partial_rate"], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                       timeout=900)
    return log


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def read_log(log):
    text = log.read_text() if log.exists() else ""
    result = {"passed": "BENCH PASS" in text and "BENCH FAIL" not in text}
    for key, pattern in FIGURES.items():
        found = pattern.findall(text)
        result[key] = float(found[-1]) if found else None
    return result


def judge(results, max_partial, max_s8):
    failures = []
    counts = sorted(results)
    for entries in counts:
        result = results[entries]
        if not result["passed"]:
            failures.append(f"{entries} entries: the bench run did not pass")
        for key in FIGURES:
            if result[key] is None:
                failures.append(f"{entries} entries: no {key} figure")
        if result["partial_s8"] is not None and result["partial_s8"] > max_s8:
            failures.append(f"{entries} entries: S8 rate {result['partial_s8']} above {max_s8}")
    for fewer, more in zip(counts, counts[1:]):
        for key in FIGURES:
            low, high = results[fewer][key], results[more][key]
            if low is not None and high is not None and high > low:
                failures.append(f"{key} rate worse at {more} entries ({high}) than at {fewer} ({low})")
    largest = results[counts[-1]]["partial"]
    if largest is not None and largest > max_partial:
        failures.append(f"{counts[-1]} entries: depth-only rate {largest} above {max_partial}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, nargs="+", default=[4, 6, 8, 10])
    parser.add_argument("--build-dir", type=Path, default=ROOT / "build" / "partial_rates")
    parser.add_argument("--command", help="simulator command with {files} and {top}")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design description whose RTL and bench files are copied")
    parser.add_argument("--logs", type=Path, help="judge the logs in this folder without simulating")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--max-partial", type=float, default=45.0)
    parser.add_argument("--max-s8", type=float, default=16.0)
    arguments = parser.parse_args()

    if arguments.logs:
        logs = {entries: arguments.logs / f"entries_{entries}.log" for entries in arguments.entries}
    else:
        if not arguments.command:
            raise SystemExit("no simulator command")
        design = json.loads(arguments.design.read_text())
        arguments.build_dir.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(arguments.jobs) as pool:
            jobs = {entries: pool.submit(simulate, entries, design, arguments.build_dir, arguments.command)
                    for entries in arguments.entries}
            logs = {entries: job.result() for entries, job in jobs.items()}

    results = {entries: read_log(log) for entries, log in logs.items()}
    print(f"{'MERGE_ENTRIES':>13}  {'depth-only D24S8':>16}  {'S8':>6}  bench")
    for entries in sorted(results):
        result = results[entries]
        shown = ["-" if result[key] is None else f"{result[key]:.2f}" for key in FIGURES]
        print(f"{entries:>13}  {shown[0]:>16}  {shown[1]:>6}  {'PASS' if result['passed'] else 'FAIL'}")

    failures = judge(results, arguments.max_partial, arguments.max_s8)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"partial rates: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
