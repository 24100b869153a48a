#!/usr/bin/env python3
# ============================================================================
# test_signoff_scripts.py : own sign-off checks on good and bad inputs
# ============================================================================

import os
import subprocess
import sys
import traceback
from pathlib import Path

ROOT    = Path(__file__).resolve().parent.parent
CASES   = ROOT / "tests" / "cases" / "signoff_scripts"
WORK    = ROOT / "build" / "so_scripts" / "cases"
SCRIPTS = ROOT / "scripts"

# Kit views
KIT      = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
KIT_LIB  = KIT / "lib" / "NLDM"
KIT_LEFS = sorted((KIT / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [KIT / "lef" / "fakeram7_256x32.lef"]


def corner_libs(corner):
    names = [f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
             f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz", "fakeram7_256x32.lib"]
    return [str(KIT_LIB / name) for name in names]


def run(script, *arguments):
    finished = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                              cwd=ROOT, capture_output=True, text=True, timeout=600)
    return finished.returncode, finished.stdout + finished.stderr


def expect(result, code, *phrases):
    returned, output = result
    assert returned == code, f"exit {returned}, expected {code}:\n{output}"
    for phrase in phrases:
        assert phrase in output, f"no '{phrase}' in:\n{output}"


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
def flat_timing(name, sdc="flat.sdc", bank_netlist="bank.v", bank_spef="bank.spef", top_netlist="top.v"):
    return run("flat_timing.py", "--build-dir", WORK / name, "--modes", "func", "--jobs", "2",
               "--sdc", CASES / sdc, "--libs-slow", *corner_libs("SS"), "--libs-fast", *corner_libs("FF"),
               "--bank-netlist", CASES / bank_netlist, "--top-netlist", CASES / top_netlist,
               "--bank-spef-slow", CASES / bank_spef, "--bank-spef-fast", CASES / "bank.spef",
               "--top-spef-slow", CASES / "top.spef", "--top-spef-fast", CASES / "top.spef")


def test_flat_timing_good():
    expect(flat_timing("flat_good"), 0, "func  SS  setup WNS", "func  FF  setup WNS", "flat timing: PASS")


def test_flat_timing_tight_clock():
    expect(flat_timing("flat_tight", sdc="flat_tight.sdc"), 1, "  FAIL\n", "flat timing: FAIL")


def test_flat_timing_renamed_parasitics():
    expect(flat_timing("flat_renamed", bank_spef="bank_renamed.spef"), 1,
           "func  SS  FAIL, 4 parasitics that name nothing", "flat timing: FAIL")


def test_flat_timing_unlinked_bank():
    expect(flat_timing("flat_unlinked", bank_netlist="top.v"), 1, "func  SS  FAIL, exit 1", "flat timing: FAIL")


def test_flat_timing_missing_top():
    expect(flat_timing("flat_missing", top_netlist="missing.v"), 1, "missing", "flat timing: FAIL")


# ----------------------------------------------------------------------------
# Bank latency
# ----------------------------------------------------------------------------
def bank_latency(top_netlist="top.v", layout="top.def"):
    return run("bank_latency.py", CASES / top_netlist, CASES / "bank.v", "--def", CASES / layout, "--lef", *KIT_LEFS)


def test_bank_latency_good():
    expect(bank_latency(), 0, "u_bank2  MY       5 cycles", "bank latency: PASS")


def test_bank_latency_extra_stage():
    expect(bank_latency(top_netlist="top_extra_stage.v"), 1, "u_bank3  MY       6 cycles",
           "the banks differ", "bank latency: FAIL")


def test_bank_latency_missing_layout():
    expect(bank_latency(layout="missing.def"), 1, "bank latency: FAIL")


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
def test_vt_share_good():
    expect(run("vt_share.py", CASES / "top.v", CASES / "bank.v"), 0, "vt share: PASS")


def test_vt_share_slvt_bank():
    expect(run("vt_share.py", CASES / "top.v", CASES / "bank_slvt.v"), 1,
           "zrop_bank                     7        3   42.9%  FAIL", "vt share: FAIL")


def test_vt_share_missing_netlist():
    expect(run("vt_share.py", CASES / "missing.v", CASES / "bank.v"), 1, "vt share: FAIL")


# ----------------------------------------------------------------------------
# IR share
# ----------------------------------------------------------------------------
def test_ir_share_good():
    expect(run("ir_share.py", CASES / "report_bank.json", CASES / "report_top.json"), 0, "ir share: PASS")


def test_ir_share_bank_over():
    expect(run("ir_share.py", CASES / "report_bank_over.json", CASES / "report_top.json"), 1,
           "zrop_bank      1.21%   1.00%  FAIL", "ir share: FAIL")


def test_ir_share_no_figure():
    expect(run("ir_share.py", CASES / "report_bank.json", CASES / "report_top_no_ir.json"), 1,
           "holds no ir_drop_pct figure", "ir share: FAIL")


def test_ir_share_missing_report():
    expect(run("ir_share.py", CASES / "missing.json", CASES / "report_top.json"), 1, "ir share: FAIL")


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
KIND_CASES = ROOT / "tests" / "cases" / "cell_kinds"


def cell_kinds(layout, *more):
    return run("cell_kinds.py", "zrop_bank", "--def", KIND_CASES / layout, "--netlist", KIND_CASES / "synth.v",
               "--lef", *KIT_LEFS, *more)


def test_cell_kinds_good():
    expect(cell_kinds("good.def"), 0, "hold buffers                         0        1       +1",
           "standard cells                       2        5       +3", "cell kinds: PASS")


def test_cell_kinds_unknown_instance():
    expect(cell_kinds("unknown.def"), 1, "spare1 (INVx1_ASAP7_75t_R) is neither synthesized", "cell kinds: FAIL")


def test_cell_kinds_eco_cell():
    expect(cell_kinds("unknown.def", "--eco-cells", KIND_CASES / "eco_cells.txt"), 0,
           "ECO cells                            0        1       +1", "cell kinds: PASS")


def test_cell_kinds_eco_cell_missing():
    expect(cell_kinds("unknown.def", "--eco-cells", KIND_CASES / "eco_cells_missing.txt"), 1,
           "holds 1 of the ECO's 2 cells", "cell kinds: FAIL")


def test_cell_kinds_spares():
    expect(cell_kinds("spares.def"), 0, "spare cells                          0        3       +3",
           "logic                                1        1       +0",
           "standard cells                       2       10       +8", "cell kinds: PASS")


def test_cell_kinds_split():
    expect(cell_kinds("spares.def", "--split"), 0,
           "hold buffers                         0        1       +1",
           "  for ports                          0        1       +1",
           "setup and slew buffers               0        2       +2",
           "  for scan                           0        1       +1",
           "  for other logic                    0        1       +1",
           "standard cells                       2       10       +8", "cell kinds: PASS")


def test_cell_kinds_split_without_nets():
    expect(cell_kinds("good.def", "--split"), 1, "good.def: no PINS section", "cell kinds: FAIL")


# ----------------------------------------------------------------------------
# Recorded figures
# ----------------------------------------------------------------------------
def test_record_good():
    WORK.mkdir(parents=True, exist_ok=True)
    expect(run("record_figures.py", CASES / "report_bank_record.json", CASES / "report_top_record.json",
               "--out", WORK / "signoff.csv"), 0, "record: 29 figures written")


def test_record_missing_figure():
    expect(run("record_figures.py", CASES / "report_bank_record.json", CASES / "report_top.json",
               "--out", WORK / "signoff_bad.csv"), 1, "record: FAIL", "lacks", "bench_cycles_per_tile")


# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
def clock_gating(level, netlist="clock_gating.v"):
    return run("clock_gating.py", level, CASES / netlist, "--lef", *KIT_LEFS)


def test_clock_gating_good():
    expect(clock_gating("clock_gated"), 0, "behind a gate                2", "share                    66.7%",
           "clock gating: clock_gated PASS, 4 clock pins traced to a port")


def test_clock_gating_undriven_clock():
    expect(clock_gating("clock_undriven"), 1, "stage$_DFF_P_/CLK: the clock net clock_stub is undriven",
           "clock gating: FAIL")


def test_clock_gating_missing_netlist():
    expect(clock_gating("clock_gated", netlist="missing.v"), 1, "clock gating: FAIL")


# ----------------------------------------------------------------------------
# Partial-copy rates
# ----------------------------------------------------------------------------
def partial_rates(folder):
    return run("partial_rates.py", "--logs", CASES / "partial_rates" / folder)


def test_partial_rates_good():
    expect(partial_rates("good"), 0, "           10             41.00   16.00  PASS", "partial rates: PASS")


def test_partial_rates_worse_with_entries():
    expect(partial_rates("worse"), 1, "partial rate worse at 6 entries (45.0) than at 4 (41.0)",
           "10 entries: depth-only rate 47.0 above 45.0", "partial rates: FAIL")


def test_partial_rates_missing_figure():
    expect(partial_rates("missing"), 1, "10 entries: no partial figure", "partial rates: FAIL")


def test_partial_rates_missing_log():
    expect(partial_rates("absent"), 1, "4 entries: the bench run did not pass", "partial rates: FAIL")


# ----------------------------------------------------------------------------
# Flat power, kinds against the timer's groups
# ----------------------------------------------------------------------------
# Figures of one idle window, whose timer total lies 8.8e-7 W of leakage
# below the sum of its groups.
POWER_GROUPS = {"Sequential": [5.053408e-03, 3.347247e-07, 1.581424e-05, 5.069557e-03],
                "Combinational": [3.279650e-06, 6.508082e-06, 1.711318e-04, 1.809195e-04],
                "Clock": [2.610369e-03, 2.651414e-03, 1.244068e-06, 5.263027e-03],
                "Macro": [0.0, 0.0, 2.062399e-03, 2.062399e-03],
                "Pad": [0.0, 0.0, 0.0, 0.0],
                "Total": [7.667039e-03, 2.658248e-03, 2.249711e-03, 1.257500e-02]}
POWER_KINDS = {"combinational": [80386, 3.279646664e-06, 6.508089367e-06, 1.711663815e-04],
               "clock": [1905, 2.610367654e-03, 2.651413916e-03, 1.244071855e-06],
               "sequential": [23681, 5.053447042e-03, 3.347246888e-07, 1.581438212e-05],
               "macro": [16, 0.0, 0.0, 2.062399872e-03]}
POWER_NAMES = {"clock": "Clock", "sequential": "Sequential", "combinational": "Combinational", "macro": "Macro"}


def check_kinds(kinds):
    sys.path.insert(0, str(SCRIPTS))
    import flat_power
    try:
        flat_power.check_kinds(kinds, POWER_GROUPS, POWER_NAMES)
    except flat_power.PowerError as error:
        return str(error)
    return None


def test_flat_power_kinds_good():
    assert check_kinds(POWER_KINDS) is None


def test_flat_power_kinds_moved_cell():
    kinds = {kind: list(item) for kind, item in POWER_KINDS.items()}
    kinds["clock"][1] -= 2.0e-7
    kinds["combinational"][1] += 2.0e-7
    message = check_kinds(kinds)
    assert message and "of internal power" in message, message


def test_flat_power_kinds_leakage_over():
    kinds = {kind: list(item) for kind, item in POWER_KINDS.items()}
    kinds["combinational"][3] += 1.0e-6
    message = check_kinds(kinds)
    assert message and "of leakage power" in message, message


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------
def main():
    tests = [value for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for test in tests:
        try:
            test()
            passed += 1
            print(f"passed {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAILED {test.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
