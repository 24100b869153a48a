#!/usr/bin/env python3
# ============================================================================
# record_figures.py : sign-off figures of both levels into runs/signoff.csv
# ============================================================================

import argparse
import csv
import json
import sys

# Figures recorded for every level, and those that only the top has. Every
# rate that a testbench prints (bench_NAME, without its min and max over the
# runs) is recorded as well, since the record check compares each.
COMMON = [
    "cell_area_um2",
    "core_area_um2",
    "die_area_um2",
    "excepted_endpoints",
    "exceptions",
    "hold_slack_ns",
    "period_ns",
    "power_mw",
    "setup_slack_ns",
    "synth_cells",
    "timed_endpoints",
    "wire_length_um",
]
TOP_ONLY = [
    "bench_cycles_per_tile",
    "bench_s8_cycles_per_tile",
    "bench_raw_cycles_per_tile",
    "bench_partial_cycles_per_tile",
    "max_delays_ns",
]


def printed_rates(level):
    return [figure for figure in level
            if figure.startswith("bench_") and not figure.startswith(("bench_min_", "bench_max_"))]


def figures(path):
    with open(path) as report:
        content = json.load(report)
    if content.get("verdict") is None or "figures" not in content:
        raise ValueError(f"{path} holds no verdict or no figures")
    return content["figures"]


def kept_rows(rows, written):
    return [row for row in rows if row[0] not in written]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank_report")
    parser.add_argument("top_report")
    parser.add_argument("--top-name", default="zrop")
    parser.add_argument("--bank-name", default="zrop_bank")
    parser.add_argument("--out", default="runs/signoff.csv")
    arguments = parser.parse_args()

    rows = []
    try:
        for name, path, wanted in ((arguments.top_name, arguments.top_report, COMMON + TOP_ONLY),
                                   (arguments.bank_name, arguments.bank_report, COMMON)):
            level = figures(path)
            missing = [figure for figure in wanted if figure not in level]
            if missing:
                raise ValueError(f"{path} lacks {', '.join(missing)}")
            for figure in sorted(set(wanted) | set(printed_rates(level))):
                value = level[figure]
                rows.append((name, figure, f"{value:.6g}" if isinstance(value, float) else value))
    except (OSError, ValueError) as error:
        print(f"record: FAIL: {error}")
        return 1

    # Rows of other levels, such as the frozen top of an ECO, are kept.
    written = {row[0] for row in rows}
    try:
        with open(arguments.out, newline="") as table:
            kept = [tuple(row) for row in csv.reader(table)][1:]
    except FileNotFoundError:
        kept = []
    rows = [row for row in kept if row[0] not in written] + rows
    rows.sort(key=lambda row: (row[0], row[1]))

    with open(arguments.out, "w", newline="") as table:
        writer = csv.writer(table, lineterminator="\n")
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"record: {len(rows) - len(kept_rows(rows, written))} figures written to {arguments.out}, "
          f"{len(kept_rows(rows, written))} of other levels kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
