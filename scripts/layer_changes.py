#!/usr/bin/env python3
# ============================================================================
# layer_changes.py : routing layers that a metal-only change touched
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

PIECE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*?)(?=\s(?:NEW|ROUTED|FIXED|COVER)\s|$)")
POINT = re.compile(r"\(\s*[-\d*]+(?:\s+[-\d*]+){1,3}\s*\)")


def fail(message):
    print(f"layer changes: FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------
# A via's cut layer, from the technology LEF's and the DEF's via definitions
def lef_vias(path):
    vias = {}
    cuts = set()
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                layer = words[1]
                continue
            if words[0] == "TYPE" and len(words) >= 2 and words[1] == "CUT":
                cuts.add(layer)
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
            elif name and words[0] == "LAYER" and words[1] in cuts:
                vias[name] = words[1]
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    if not vias:
        fail(f"{path} defines no via")
    return vias, cuts


def def_vias(text, cuts):
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return vias
    for block in section.group(1).split(";"):
        words = block.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = [word for word in words if word in cuts]
        if not layers:
            fail(f"the DEF's via {words[1]} has no cut layer")
        vias[words[1]] = layers[0]
    return vias


# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Each net's wires and vias, as sorted pieces for each layer
def routes(path, vias, cuts):
    with open(path) as handle:
        text = handle.read()
    vias = dict(vias)
    vias.update(def_vias(text, cuts))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    for block in section.group(1).split(";"):
        block = " ".join(block.split())
        if not block.startswith("- "):
            continue
        name = block.split()[1]
        layers = defaultdict(list)
        for layer, rest in PIECE.findall(block):
            points = POINT.findall(rest)
            tail = POINT.sub(" ", rest).split()
            tail = [word for word in tail if not word.startswith(("+", "MASK")) and not word.isdigit()]
            if points:
                layers[layer].append(" ".join(points))
            for word in tail:
                if word in vias:
                    layers[vias[word]].append(f"{word} {points[-1] if points else ''}")
                elif word not in ("TAPER", "TAPERRULE", "SHAPE", "STRIPE", "RECT", "VIRTUAL", "STYLE"):
                    fail(f"{path}: net {name} holds {word}, which is no via or layer keyword")
        nets[name] = {layer: sorted(pieces) for layer, pieces in layers.items()}
    if not nets:
        fail(f"{path} holds no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--planned", required=True, help="layers that the change may touch, comma separated")
    parser.add_argument("--wide", action="append", default=[],
                        help="NET=LAYERS, further layers that one net may touch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    vias, cuts = lef_vias(args.tech_lef)
    planned = set(args.planned.split(","))
    wide = {}
    for entry in args.wide:
        net, _, layers = entry.partition("=")
        if not layers:
            fail(f"--wide {entry} names no layers")
        wide[net] = set(layers.split(","))
    base = routes(args.base, vias, cuts)
    changed = routes(args.changed, vias, cuts)

    by_layer = defaultdict(set)
    outside = []
    for net in sorted(set(base) | set(changed)):
        before = base.get(net, {})
        after = changed.get(net, {})
        for layer in sorted(set(before) | set(after)):
            if before.get(layer) != after.get(layer):
                by_layer[layer].add(net)
                if layer not in planned and layer not in wide.get(net, set()):
                    outside.append((net, layer))
    for net in wide:
        if net not in changed:
            fail(f"--wide names {net}, which the changed layout does not hold")

    lines = [f"{'layer':8s}  {'nets':>5s}  first nets"]
    for layer in sorted(by_layer, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        names = sorted(by_layer[layer])
        lines.append(f"{layer:8s}  {len(names):5d}  {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    touched = sorted({net for names in by_layer.values() for net in names})
    lines.append(f"nets with changed routes: {len(touched)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for net in touched:
            handle.write(f"net {net}\n")
    print("\n".join(lines))
    for net, layer in outside:
        print(f"layer changes: FAIL: {net} changed on {layer}, outside the planned layers")
    if outside:
        sys.exit(1)
    print(f"layer changes: PASS, {len(touched)} nets changed, on {', '.join(sorted(by_layer))}")


if __name__ == "__main__":
    main()
