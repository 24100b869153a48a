#!/usr/bin/env python3
# ============================================================================
# power_targets.py : flat power against release 2.0's baseline
# ============================================================================

import argparse
import csv
import sys
from pathlib import Path


class TargetError(Exception):
    pass


def read_totals(path):
    path = Path(path)
    if not path.is_file():
        raise TargetError(f"missing or unreadable {path}")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows or "total_mw" not in rows[0]:
        raise TargetError(f"{path}: no table with a total_mw column")
    totals = {}
    for row in rows:
        if row["section"] == "total":
            try:
                totals[(row["window"], row["name"])] = float(row["total_mw"])
            except ValueError as error:
                raise TargetError(f"{path}: unparsed total '{row['total_mw']}' of {row['name']}") from error
    for key in (("steady", "total"), ("idle", "dynamic without assumed")):
        if key not in totals:
            raise TargetError(f"{path}: no {key[1]} in the {key[0]} window")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=int, required=True)
    parser.add_argument("--result", required=True, help="flat_power.tsv of this layout")
    parser.add_argument("--baseline", required=True, help="flat_power.tsv of release 2.0")
    parser.add_argument("--steady-cut", type=float, default=10.0, help="percent below the baseline")
    parser.add_argument("--idle-share", type=float, default=50.0, help="percent of the baseline at most")
    args = parser.parse_args()

    try:
        result = read_totals(args.result)
        baseline = read_totals(args.baseline)
    except TargetError as error:
        print(f"power targets {args.period}: {error}")
        print(f"power targets {args.period}: FAIL")
        return 1

    # Targets
    checks = [
        ("steady state, total", ("steady", "total"), 1.0 - args.steady_cut / 100.0),
        ("idle, dynamic without assumed SRAM power", ("idle", "dynamic without assumed"), args.idle_share / 100.0),
    ]
    status = 0
    print(f"power targets at {args.period} ps, against {args.baseline}")
    print(f"  {'figure':<44} {'release 2.0':>12} {'this layout':>12} {'change':>8} {'bound':>10}  verdict")
    for label, key, share in checks:
        before = baseline[key]
        after = result[key]
        bound = before * share
        verdict = "met" if after <= bound else "MISSED"
        if after > bound:
            status = 1
        change = 100.0 * (after - before) / before
        print(f"  {label:<44} {before:>9.3f} mW {after:>9.3f} mW {change:>+7.1f}% {bound:>7.3f} mW  {verdict}")
    print(f"power targets {args.period}: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
