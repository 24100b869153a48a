#!/usr/bin/env python3
# ============================================================================
# equiv.py : prove a layout netlist equal to its RTL
# ============================================================================

import os
import re
import shutil
import string
import subprocess
import sys
from pathlib import Path

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist is refused",
    4: "the job, a library or the reference is refused",
    5: "the checker could not run",
}


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"equiv: {name} is not set")
    return value


def without_outputs(text, ports):
    """Turn the named output ports of a flat netlist into plain wires."""
    match = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit("equiv: the netlist has no module header")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return text


def main():
    top = environment("TOP")
    rtl = environment("RTL_FILES").split()
    libraries = environment("LIB_FILES").split()
    netlist = Path(environment("NETLIST"))
    stages = Path(environment("STAGES"))
    clocks = environment("CLOCKS").split()
    held = environment("HELD").split()
    removed = os.environ.get("REMOVED_PORTS", "").split()
    threads = environment("THREADS")

    # Run folder
    # The checker refuses a path through a symbolic link and inputs in its
    # own folder, so it runs in the resolved folder with its inputs in in/.
    run = Path(environment("RUN_DIR")).resolve()
    shutil.rmtree(run, ignore_errors=True)
    inputs = run / "in"
    inputs.mkdir(parents=True)

    # Reference
    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "reference.v"),
               "--findings", str(run / "reference.findings")]
    for library in libraries:
        command += ["--lib", library]
    for port in removed:
        command += ["--remove-port", port]
    subprocess.run(command + rtl, check=True)
    # Findings other than the names in use, such as x or undriven nets,
    # bear on the claim and are shown.
    for line in (run / "reference.findings").read_text().splitlines():
        if line.split()[0] not in ("wire", "memory", "module", "file", "box"):
            print(f"reference finding: {line}")

    # Netlist without the scan outputs
    text = netlist.read_text()
    if removed:
        text = without_outputs(text, removed)
    (inputs / "netlist.v").write_text(text)
    shutil.copytree(stages, inputs / "stages", symlinks=False)

    # Job
    template = string.Template((Path(__file__).parent / "equiv_job.yaml").read_text())
    quoted = lambda items: ", ".join(f"'{item}'" for item in items)
    job = template.substitute(
        top=top,
        libraries=quoted(str(Path(library).resolve()) for library in libraries),
        clocks=quoted(clocks),
        held=", ".join("{}: {}".format(*item.split("=")) for item in held),
        threads=threads,
    )
    (run / "job.yaml").write_text(job)

    # Check
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=run)
    verdict = VERDICTS.get(result.returncode, "an unknown exit")
    print(f"equiv: {top}: {verdict} (exit {result.returncode}), log in {run / 'eqcheck.log'}")
    if result.returncode == 0:
        (run / "pass").write_text(f"{netlist}\n")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
