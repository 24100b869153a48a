#!/usr/bin/env python3
# ============================================================================
# design.py : design description of the patched sources
# ============================================================================

import argparse
import json
import sys


def moved(path, prefix):
    if path.startswith(("rtl/", "tb/")):
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # RTL and bench files move under the prefix, and nothing else may name
    # either folder.
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.prefix) for path in design["bench"]["files"]]
    text = json.dumps(design, indent=2)
    for folder in ("rtl/", "tb/"):
        for line in text.splitlines():
            if f'"{folder}' in line:
                sys.exit(f"design.py: {line.strip()} is not moved under {args.prefix}")

    with open(args.out, "w") as handle:
        handle.write(text + "\n")


if __name__ == "__main__":
    main()
