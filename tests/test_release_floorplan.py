#!/usr/bin/env python3
# ============================================================================
# test_release_floorplan.py : release floorplan compare on bad floorplans
# ============================================================================

import json
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
SCRIPT    = ROOT / "flow" / "views" / "release_floorplan.py"
REFERENCE = ROOT / "tests" / "cases" / "release_floorplan" / "release_1_3_floorplan.json"
CASES     = sorted((ROOT / "tests" / "cases" / "release_floorplan" / "bad").glob("*.json"))
GROUPS    = ("outline", "pins", "pin order", "macros", "bank placements")


def run_compare(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), "compare", *map(str, arguments)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited(data, edits):
    for edit in edits:
        *parents, last = edit["path"]
        place = data
        for key in parents:
            place = place[key]
        if isinstance(place, dict) and last not in place or isinstance(place, list) and last >= len(place):
            raise AssertionError(f"edit path {edit['path']} names nothing in the reference")
        if edit.get("delete"):
            del place[last]
        else:
            place[last] = edit["set"]
    return data


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
def test_reference_passes():
    code, output = run_compare("--actual-json", REFERENCE, "--reference", REFERENCE)
    assert code == 0 and "release-floorplan: PASS" in output, f"the reference against itself gave exit {code}:\n{output}"
    for group in GROUPS:
        assert f"\n{group}: " in output, f"no line for {group}:\n{output}"


def test_case(case_file):
    case = json.loads(case_file.read_text())
    with tempfile.TemporaryDirectory() as folder:
        reference, actual = REFERENCE, Path(folder) / "actual.json"
        if case.get("edited") == "reference":
            reference, actual = actual, REFERENCE
        reference_data = json.loads(REFERENCE.read_text())
        (Path(folder) / "actual.json").write_text(json.dumps(edited(reference_data, case["edits"])))
        code, output = run_compare("--actual-json", actual, "--reference", reference)
    assert code == 1, f"exit {code}, expected 1:\n{output}"
    assert case["expect"] in output, f"no line with \"{case['expect']}\":\n{output}"


def test_unparsed_json():
    with tempfile.TemporaryDirectory() as folder:
        actual = Path(folder) / "actual.json"
        text = REFERENCE.read_text()
        actual.write_text(text[:len(text) // 2])
        code, output = run_compare("--actual-json", actual, "--reference", REFERENCE)
    assert code == 1 and "unparsed JSON" in output, f"a JSON cut short gave exit {code}:\n{output}"


def test_missing_views():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run_compare("--views", Path(folder) / "views", "--reference", REFERENCE)
    assert code == 1 and "MANIFEST is missing" in output, f"a missing views folder gave exit {code}:\n{output}"


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------
def main():
    runs = [(test.__name__, test, ()) for test in (test_reference_passes, test_unparsed_json, test_missing_views)]
    runs += [(f"test_case[{case.stem}]", test_case, (case,)) for case in CASES]
    if not CASES:
        print("FAILED: no case in tests/cases/release_floorplan/bad")
        return 1
    passed = failed = 0
    for label, test, arguments in runs:
        try:
            test(*arguments)
            passed += 1
            print(f"passed {label}")
        except Exception as error:
            failed += 1
            print(f"FAILED {label}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
