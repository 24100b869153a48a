#!/usr/bin/env python3
# ============================================================================
# abstract_obs.py : notch and upper-layer obstructions of the top abstract
# ============================================================================

import argparse
import sys

from layout_files import LayoutError, area, covered_area, notch, read_def, read_lef, touches


def microns(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--highest-layer", required=True, help="highest layer that the block uses")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file)
        box = notch(design)
        dbu = design["dbu"]
        origin = design["die"][:2] * 2
        routing = read_lef(args.tech_lef)["routing"]
        upper = routing[routing.index(args.highest_layer) + 1:]
        macros = read_lef(args.lef)["macros"]
        if design["design"] not in macros:
            raise LayoutError(f"{args.lef} has no macro {design['design']}")
        macro = macros[design["design"]]

        # LEF shapes in DEF units
        def placed(shape):
            return tuple(round(value * dbu) + offset for value, offset in zip(shape[1:], origin))

        for pin, shapes in macro["pins"].items():
            for shape in shapes:
                if touches(placed(shape), box):
                    raise LayoutError(f"pin {pin} on {shape[0]} reaches the notch")

        # Layers whose obstructions leave part of the notch open
        missing = []
        for layer in routing:
            boxes = [placed(shape) for shape in macro["obs"] if shape[0] == layer]
            if layer in upper or covered_area(boxes, box) != area(box):
                missing.append(layer)
    except (LayoutError, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"abstract_obs: {error}")

    with open(args.lef) as source:
        lines = source.read().split("\n")
    start = lines.index(f"MACRO {design['design']}")
    end = lines.index(f"END {design['design']}", start)
    if "  OBS" not in lines[start:end]:
        lines[end:end] = ["  OBS", "  END"]
    obs = lines.index("  OBS", start)

    # The layers above the block keep the notch alone. The router blocks
    # every layer that holds a shape over the whole die, and the notch's own
    # obstruction is the only shape above the highest layer.
    index = obs + 1
    while lines[index] != "  END":
        if lines[index].split()[:2] in (["LAYER", layer] for layer in upper):
            index += 1
            while lines[index].strip().startswith("RECT"):
                del lines[index]
        else:
            index += 1

    x0, y0, x1, y1 = (microns(value - offset, dbu) for value, offset in zip(box, origin))
    added = []
    for layer in missing:
        added += [f"    LAYER {layer} ;", f"     RECT  {x0} {y0} {x1} {y1} ;"]
    lines[index:index] = added

    # Layer statements left without a rectangle
    lines = [line for number, line in enumerate(lines)
             if not (line.strip().startswith("LAYER") and number > obs
                     and not lines[number + 1].strip().startswith("RECT"))]

    filled = [layer for layer in missing if layer not in upper]
    note = (f"# The notch ({x0} {y0} to {x1} {y1}) is blocked on every routing layer, and"
            f" {' '.join(upper) or 'no layer'} above {args.highest_layer} over the notch alone.")
    lines.insert(1 if lines[0].startswith("#") else 0, note)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"abstract_obs: notch {x0} {y0} to {x1} {y1} um blocked on {len(routing)} routing layers"
          f" (added on {' '.join(filled) or 'none'}), {' '.join(upper) or 'no layer'} over the notch alone")


main()
