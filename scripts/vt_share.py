#!/usr/bin/env python3
# ============================================================================
# vt_share.py : SLVT share of the standard cells per level
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bank_latency import NetlistError, read_verilog  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile)")


def count(module, blocks=()):
    """Return (standard cells, SLVT cells, {block: instances})."""
    standard = 0
    slvt = 0
    children = collections.Counter()
    for master, name, _ in module.instances:
        if master in blocks:
            children[master] += 1
        elif MACROS.match(master) or PHYSICAL_ONLY.match(master):
            continue
        elif STANDARD_CELL.search(master):
            standard += 1
            slvt += master.endswith("_SL")
        else:
            raise NetlistError(f"{module.name}: {name} is of an unknown cell {master}")
    return standard, slvt, children


def share(slvt, standard):
    return 100.0 * slvt / standard if standard else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("bank_netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share limit, percent")
    arguments = parser.parse_args()

    try:
        bank_modules = read_verilog([arguments.bank_netlist])
        top_modules = read_verilog([arguments.top_netlist])
        if "zrop_bank" not in bank_modules:
            raise NetlistError(f"{arguments.bank_netlist} defines no zrop_bank")
        if "zrop" not in top_modules:
            raise NetlistError(f"{arguments.top_netlist} defines no zrop")
        bank_standard, bank_slvt, _ = count(bank_modules["zrop_bank"])
        top_standard, top_slvt, children = count(top_modules["zrop"], {"zrop_bank"})
        banks = children["zrop_bank"]
        if bank_standard == 0 or top_standard == 0:
            raise NetlistError("a level has no standard cells")
        if banks != 4:
            raise NetlistError(f"the top holds {banks} banks, not 4")
    except (OSError, NetlistError) as error:
        print(f"vt share: FAIL, {error}")
        return 1

    total_standard = top_standard + banks * bank_standard
    total_slvt = top_slvt + banks * bank_slvt
    rows = [
        ("zrop_bank", bank_standard, bank_slvt),
        ("zrop", top_standard, top_slvt),
        (f"zrop + {banks} x zrop_bank", total_standard, total_slvt),
    ]

    failed = False
    print(f"{'level':<22} {'cells':>8} {'SLVT':>8} {'share':>7}  limit {arguments.limit:.0f}%")
    for level, standard, slvt in rows:
        percent = share(slvt, standard)
        verdict = "pass" if percent <= arguments.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{level:<22} {standard:>8} {slvt:>8} {percent:>6.1f}%  {verdict}")

    print("vt share: FAIL" if failed else "vt share: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
