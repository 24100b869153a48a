#!/usr/bin/env python3
# ============================================================================
# test_base_digest.py : base digest on small layouts
# ============================================================================

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT   = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "base_digest.py"
SMALL  = ROOT / "tests" / "cases" / "base" / "small.def"


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        reference = folder / "base.json"
        code, output = run("write", "--level", f"small={SMALL}", "--out", reference, "--commit", "test")
        cases = [("write", code == 0 and json.loads(reference.read_text())["levels"]["small"]["spares"] == 2, output)]

        code, output = run("compare", "--level", f"small={SMALL}", "--reference", reference)
        cases.append(("same layout passes", code == 0 and "PASS" in output, output))

        moved = folder / "moved.def"
        moved.write_text(SMALL.read_text().replace("( 2160 540 )", "( 2214 540 )"))
        code, output = run("compare", "--level", f"small={moved}", "--reference", reference)
        cases.append(("moved spare fails", code == 1 and "FAIL: small:" in output, output))

        removed = folder / "removed.def"
        removed.write_text(SMALL.read_text().replace("COMPONENTS 3", "COMPONENTS 2")
                           .replace("    - spare_clk_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 2376 540 ) FS ;\n", ""))
        code, output = run("compare", "--level", f"small={removed}", "--reference", reference)
        cases.append(("removed spare fails", code == 1 and "2 cells, 1 spares" in output, output))

        short = folder / "short.def"
        short.write_text(SMALL.read_text().replace("COMPONENTS 3", "COMPONENTS 4"))
        code, output = run("compare", "--level", f"small={short}", "--reference", reference)
        cases.append(("miscounted section fails", code == 1 and "4 declared" in output, output))

        code, output = run("compare", "--level", f"other={SMALL}", "--reference", reference)
        cases.append(("unknown level fails", code == 1 and "no level other" in output, output))

    for name, passed, output in cases:
        print(f"{'passed' if passed else 'FAILED'} {name}")
        if not passed:
            print(output)
            failed += 1
    print(f"{len(cases) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
