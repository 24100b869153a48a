#!/usr/bin/env python3
# ============================================================================
# cases.py : make one bad view for a read-back case
# ============================================================================

import argparse
import json
import os
import re
import sys


def drop_port(text, case):
    """Take one port out of the commands that give it a delay on each side named."""
    lines = text.replace("\\\n", "").split("\n")
    for option in case["options"]:
        found = 0
        for number, line in enumerate(lines):
            words = line.split()
            if words[:1] != [case["command"]] or option not in words:
                continue
            match = re.search(r"\[get_ports \{([^}]*)\}\]", line)
            if not match or case["port"] not in match.group(1).split():
                continue
            ports = [port for port in match.group(1).split() if port != case["port"]]
            lines[number] = line[:match.start()] + "[get_ports {" + " ".join(ports) + "}]" + line[match.end():]
            if not ports:
                lines[number] = "# " + lines[number]
            found += 1
        if found != 1:
            sys.exit(f"cases: {case['port']} is in {found} {case['command']} {option} commands, not one")
    return "\n".join(lines)


def shift_port(text, case):
    """Move the delay of one port by a number of ps, on a command of its own."""
    shifted = []
    for line in text.replace("\\\n", "").split("\n"):
        words = line.split()
        if words[:1] == [case["command"]] and case["port"] in line.split("[get_ports {")[-1].rstrip("}]").split():
            for option in case["options"]:
                if option in words:
                    head = line[:line.index("[get_ports")].split()
                    head[1] = f"{float(words[1]) + case['by']:.2f}"
                    shifted.append(" ".join(head) + " [get_ports {" + case["port"] + "}]")
    if len(shifted) != len(case["options"]):
        sys.exit(f"cases: no single {case['command']} of {case['port']} for each of {case['options']}")
    return drop_port(text, case) + "\n" + "\n".join(shifted) + "\n"


def drop_line(text, case):
    """Take out the one line that starts with the words given."""
    lines = text.split("\n")
    kept = [line for line in lines if line.split()[:len(case["words"])] != case["words"]]
    if len(lines) - len(kept) != 1:
        sys.exit(f"cases: {len(lines) - len(kept)} lines start with {' '.join(case['words'])}, not one")
    return "\n".join(kept)


def drop_obstruction(text, case):
    """Take the rectangles of one layer out of the abstract's OBS."""
    lines = text.split("\n")
    start = lines.index("  OBS")
    at = lines.index(f"    LAYER {case['layer']} ;", start)
    end = at + 1
    while lines[end].strip().startswith("RECT"):
        end += 1
    del lines[at:end]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--views", required=True)
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH",
                        help="an input of the read-back outside the views, which a case names as file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    files = dict(entry.split("=", 1) for entry in args.file)

    with open(args.case) as source:
        case = json.load(source)
    # The bad copy stands in a folder of its own, because the read-back
    # clears the text files of its folder before it starts.
    bad_dir = os.path.join(args.out, "bad")
    os.makedirs(bad_dir, exist_ok=True)
    if "file" in case:
        if case["file"] not in files:
            sys.exit(f"cases: no file {case['file']} given")
        view = files[case["file"]]
    else:
        view = os.path.join(args.views, case["view"])
    bad = os.path.join(bad_dir, os.path.basename(view))

    # A missing view is named but never written
    if case["change"] == "missing":
        if os.path.exists(bad):
            os.remove(bad)
    elif case["change"] == "truncate":
        with open(view, "rb") as source:
            data = source.read()
        with open(bad, "wb") as out:
            out.write(data[:len(data) // 2])
    else:
        with open(view) as source:
            text = source.read()
        change = {"drop_port": drop_port, "shift_port": shift_port, "drop_obstruction": drop_obstruction,
                  "drop_line": drop_line}
        with open(bad, "w") as out:
            out.write(change[case["change"]](text, case))
    print(f"{case['setting']}={bad}")


main()
