#!/usr/bin/env python3
# ============================================================================
# ir_share.py : static IR drop shared between bank and top
# ============================================================================

import argparse
import json
import sys


def drop(path):
    """Return the worst static drop of a sign-off report, in percent."""
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path} holds no ir_drop_pct figure")
    return float(figures["ir_drop_pct"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank_report")
    parser.add_argument("top_report")
    parser.add_argument("--bank-limit", type=float, default=1.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    arguments = parser.parse_args()

    try:
        bank = drop(arguments.bank_report)
        top = drop(arguments.top_report)
    except (OSError, ValueError, TypeError, AttributeError) as error:
        print(f"ir share: FAIL, {error}")
        return 1

    rows = [
        ("zrop_bank", bank, arguments.bank_limit),
        ("zrop", top, arguments.top_limit),
        ("bank + top", bank + top, arguments.total_limit),
    ]
    failed = False
    print(f"{'level':<12} {'drop':>7} {'limit':>7}")
    for level, value, limit in rows:
        verdict = "pass" if value <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{level:<12} {value:>6.2f}% {limit:>6.2f}%  {verdict}")

    print("ir share: FAIL" if failed else "ir share: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
