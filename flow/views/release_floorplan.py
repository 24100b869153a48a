#!/usr/bin/env python3
# ============================================================================
# release_floorplan.py : hand-off floorplan against a release's reference
# ============================================================================

import argparse
import difflib
import hashlib
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

from layout_files import LayoutError, covered_area, read_lef

ROOT      = Path(__file__).resolve().parent.parent.parent
REFERENCE = ROOT / "tests" / "cases" / "release_floorplan" / "release_1_3_floorplan.json"
BANK      = "zrop_bank"
TOP       = "zrop"
LEVELS    = (BANK, TOP)
SUPPLIES  = {"VDD", "VSS"}
EDGES     = ("south", "east", "north", "west")
GROUPS    = ("outline", "pins", "pin_order", "macros", "bank_placements")

# The kit's layer map streams the DEF die area to 235/0.
DIE_LAYER = (235, 0)

# KLayout's rotation codes r0 to m135, in OpenDB's names
ORIENTATIONS = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]


class FloorplanError(Exception):
    pass


def decimals(per_um):
    """Decimals that hold every point of a grid of per_um points to the micron."""
    places = 0
    while (10 ** places) % per_um:
        places += 1
        if places > 9:
            raise FloorplanError(f"a grid of {per_um} to the micron has no decimal step")
    return places


def micron(units, per_um):
    return round(units / per_um, decimals(per_um))


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def text(value):
    if isinstance(value, float):
        return f"{value:.5f}".rstrip("0").rstrip(".")
    if isinstance(value, list):
        return "(" + " ".join(text(item) for item in value) + ")"
    return str(value)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def manifest(folder, level, files):
    """Commit at writing, after the views read here are checked against their sums."""
    path = folder / level / "MANIFEST"
    if not path.is_file():
        raise FloorplanError(f"{path} is missing, so the views of {level} were never completed")
    lines = path.read_text().splitlines()
    match = re.search(r"\(commit (\w+) at writing\)", lines[0] if lines else "")
    if not match or "# views" not in lines:
        raise FloorplanError(f"{path}: no commit line or no views section")
    sums = {}
    for line in lines[lines.index("# views") + 1:]:
        words = line.split()
        if len(words) != 2 or not re.fullmatch(r"[0-9a-f]{64}", words[0]):
            raise FloorplanError(f"{path}: unparsed line '{line}'")
        sums[words[1]] = words[0]
    for name in files:
        view = folder / level / name
        if not view.is_file():
            raise FloorplanError(f"{view} is missing")
        if name not in sums:
            raise FloorplanError(f"{path} lists no {name}")
        digest = hashlib.sha256()
        with open(view, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != sums[name]:
            raise FloorplanError(f"{view} differs from the sum in {path}, so it was written after the views")
    return match.group(1)


def lef_units(path):
    with open(path) as source:
        body = source.read()
    match = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", body, re.MULTILINE)
    if not match:
        raise FloorplanError(f"{path}: no DATABASE MICRONS in its UNITS")
    for origin in re.findall(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.MULTILINE):
        if any(float(value) != 0 for value in origin):
            raise FloorplanError(f"{path}: ORIGIN {' '.join(origin)} is not read here")
    return int(match.group(1))


def read_abstract(path, level):
    """Outline, notch and pins of a level's abstract, in LEF units."""
    if not path.is_file():
        raise FloorplanError(f"{path} is missing")
    per_um = lef_units(path)
    try:
        macros = read_lef(path)["macros"]
    except (LayoutError, IndexError, ValueError) as error:
        raise FloorplanError(f"{path}: unparsed ({error or 'cut short'})")
    if level not in macros:
        raise FloorplanError(f"{path} has no macro {level}")
    macro = macros[level]
    if macro["size"] is None:
        raise FloorplanError(f"{path}: {level} has no SIZE")
    if not macro["pins"]:
        raise FloorplanError(f"{path}: {level} has no pins")

    def units(values):
        return [round(value * per_um) for value in values]

    width, height = units(macro["size"])
    pins = {}
    for pin, shapes in macro["pins"].items():
        if not shapes:
            raise FloorplanError(f"{path}: pin {pin} has no rectangle")
        if any(layer is None for layer, *_ in shapes):
            raise FloorplanError(f"{path}: pin {pin} has a rectangle without a layer")
        pins[pin] = sorted((layer, *units(box)) for layer, *box in shapes)

    # The notch is what the obstructions leave open on some layer: the
    # abstract blocks the layers that the level uses over the outline and
    # keeps the notch alone on those above.
    layers = {}
    for layer, *box in macro["obs"]:
        layers.setdefault(layer, []).append(tuple(units(box)))
    outline = (0, 0, width, height)
    full = width * height
    notch = sorted({box for boxes in layers.values() if covered_area(boxes, outline) != full for box in boxes})
    return {"per_um": per_um, "size": (width, height), "notch": notch, "pins": pins, "blocked": len(layers)}


def edges_of(box, size):
    _, x0, y0, x1, y1 = box
    hits = {"south": y0 == 0, "east": x1 == size[0], "north": y1 == size[1], "west": x0 == 0}
    return [edge for edge in EDGES if hits[edge]]


def pin_order(abstract):
    """Signal pins along each edge, south and north edges from west, the others from south."""
    places = {edge: {} for edge in EDGES}
    for pin, shapes in abstract["pins"].items():
        if pin in SUPPLIES:
            continue
        touched = False
        for shape in shapes:
            _, x0, y0, x1, y1 = shape
            for edge in edges_of(shape, abstract["size"]):
                along = x0 + x1 if edge in ("south", "north") else y0 + y1
                places[edge][pin] = min(along, places[edge].get(pin, along))
                touched = True
        if not touched:
            places.setdefault("off_edge", {})[pin] = 0
    return {edge: [pin for pin, _ in sorted(spots.items(), key=lambda item: (item[1], item[0]))]
            for edge, spots in places.items()}


def read_masters(paths):
    """Class and size of every macro in the LEF files, in microns."""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise FloorplanError(f"{path} is missing")
        try:
            macros = read_lef(path)["macros"]
        except (LayoutError, IndexError, ValueError) as error:
            raise FloorplanError(f"{path}: unparsed ({error or 'cut short'})")
        for name, macro in macros.items():
            masters[name] = (macro["class"], macro["size"])
    return masters


def read_layout(path, level, masters):
    """Die area and the placements of blocks in the top cell of a level's GDS."""
    try:
        import klayout.db as db
    except ImportError:
        raise FloorplanError("no klayout module in this Python, so run the check with $PYTHON_EXE")
    if not path.is_file():
        raise FloorplanError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise FloorplanError(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise FloorplanError(f"{path}: top cells {tops}, expected {level} alone")
    top = layout.top_cell()
    per_um = round(1 / layout.dbu)
    if abs(per_um * layout.dbu - 1) > 1e-9:
        raise FloorplanError(f"{path}: a database unit of {layout.dbu} um is not read here")

    # Die area
    die_layer = layout.find_layer(*DIE_LAYER)
    shapes = list(top.shapes(die_layer).each()) if die_layer is not None else []
    if len(shapes) != 1:
        raise FloorplanError(f"{path}: {len(shapes)} die area shapes on {DIE_LAYER[0]}/{DIE_LAYER[1]}, expected one")
    polygon = shapes[0].polygon
    if polygon.is_box():
        box = polygon.bbox()
        die = [micron(value, per_um) for value in (box.left, box.bottom, box.right, box.top)]
    else:
        die = [[micron(point.x, per_um), micron(point.y, per_um)] for point in polygon.each_point_hull()]

    # Blocks, each where its LEF outline lands
    placements = {}
    unknown = Counter()
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA_"):
            continue
        if master not in masters:
            unknown[master] += 1
            continue
        kind, size = masters[master]
        if kind != "BLOCK":
            continue
        name = instance.property(1) if instance.has_prop_id() else None
        if not name:
            raise FloorplanError(f"{path}: a {master} carries no instance name")
        if name in placements:
            raise FloorplanError(f"{path}: {name} is placed twice")
        if instance.is_regular_array() or instance.is_complex():
            raise FloorplanError(f"{path}: {name} is placed as an array or with a magnification")
        if size is None:
            raise FloorplanError(f"{master} has no SIZE in its LEF")
        width, height = (round(value * per_um) for value in size)
        trans = instance.trans
        placed = db.Box(0, 0, width, height).transformed(trans)
        placements[name] = {"master": master,
                            "location": [micron(placed.left, per_um), micron(placed.bottom, per_um)],
                            "orientation": ORIENTATIONS[trans.rot]}
    if unknown:
        raise FloorplanError(f"{path}: placed cells that no LEF file names: "
                             + ", ".join(f"{count} {name}" for name, count in sorted(unknown.items())))
    return {"die": die, "placements": placements}


def extract(folder, lef_files):
    commits = {level: manifest(folder, level, [f"{level}.lef", f"{level}.gds"]) for level in LEVELS}
    if len(set(commits.values())) != 1:
        raise FloorplanError(f"{folder}: the levels' views come from commits {commits}")
    lef_files = list(lef_files)
    if not lef_files:
        raise FloorplanError("no LEF files of the kit, so set LEF_FILES or give --lef")
    abstracts = {level: read_abstract(folder / level / f"{level}.lef", level) for level in LEVELS}
    masters = read_masters(lef_files + [folder / BANK / f"{BANK}.lef"])
    layouts = {level: read_layout(folder / level / f"{level}.gds", level, masters) for level in LEVELS}

    result = {"outline": {}, "pins": {}, "pin_order": {}}
    for level in LEVELS:
        abstract = abstracts[level]
        per_um = abstract["per_um"]
        result["outline"][level] = {
            "lef_size": [micron(value, per_um) for value in abstract["size"]],
            "gds_die": layouts[level]["die"],
            "notch": [[micron(value, per_um) for value in box] for box in abstract["notch"]],
        }
        result["pins"][level] = {pin: [[layer] + [micron(value, per_um) for value in box] for layer, *box in shapes]
                                 for pin, shapes in sorted(abstract["pins"].items())}
        result["pin_order"][level] = pin_order(abstract)
    result["macros"] = dict(sorted(layouts[BANK]["placements"].items()))
    result["bank_placements"] = dict(sorted(layouts[TOP]["placements"].items()))

    # An empty group would compare equal to another empty one.
    for group, found in (("macros", result["macros"]), ("bank placements", result["bank_placements"])):
        if not found:
            raise FloorplanError(f"{folder}: no {group} in the GDS files")
    return commits[BANK], result


# ----------------------------------------------------------------------------
# JSON
# ----------------------------------------------------------------------------
def dumps(value, indent=""):
    """JSON with every short value on one line, so that a diff names one pin."""
    flat = json.dumps(value)
    if len(flat) <= 100 or not isinstance(value, (dict, list)) or not value:
        return flat
    inner = indent + "  "
    if isinstance(value, dict):
        items = [f"{inner}{json.dumps(key)}: {dumps(item, inner)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + indent + "}"
    items = [inner + dumps(item, inner) for item in value]
    return "[\n" + ",\n".join(items) + "\n" + indent + "]"


def shown_command():
    words = [str(Path(__file__).resolve().relative_to(ROOT))]
    for word in sys.argv[1:]:
        if os.path.isabs(word) and Path(word).resolve().is_relative_to(ROOT):
            word = str(Path(word).resolve().relative_to(ROOT))
        words.append(word)
    return " ".join(words)


def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def check_groups(data, path, reference):
    """Every group of both levels, and in a reference no empty one."""
    missing = [group for group in GROUPS if not isinstance(data.get(group), dict)]
    if missing:
        raise FloorplanError(f"{path}: no section {', '.join(missing)}")
    for group in ("outline", "pins", "pin_order"):
        for level in LEVELS:
            if not isinstance(data[group].get(level), dict):
                raise FloorplanError(f"{path}: section {group} has no level {level}")
    for level in LEVELS:
        outline = data["outline"][level]
        for key in ("lef_size", "gds_die", "notch"):
            if key not in outline:
                raise FloorplanError(f"{path}: the outline of {level} has no {key}")
        for edge in EDGES:
            if not isinstance(data["pin_order"][level].get(edge), list):
                raise FloorplanError(f"{path}: the pin order of {level} has no {edge} edge")
        for pin, shapes in data["pins"][level].items():
            if not isinstance(shapes, list) or not all(isinstance(shape, list) and len(shape) == 5 for shape in shapes):
                raise FloorplanError(f"{path}: pin {pin} of {level} is unparsed")
    for group in ("macros", "bank_placements"):
        for name, place in data[group].items():
            if not isinstance(place, dict) or set(place) != {"master", "location", "orientation"}:
                raise FloorplanError(f"{path}: {name} in {group} is unparsed")
    if reference:
        for level in LEVELS:
            if not data["pins"][level] or not any(data["pin_order"][level].values()):
                raise FloorplanError(f"{path}: no pins of {level}")
        for group in ("macros", "bank_placements"):
            if not data[group]:
                raise FloorplanError(f"{path}: section {group} is empty")


def load(path, reference):
    try:
        with open(path) as source:
            data = json.load(source)
    except OSError as error:
        raise FloorplanError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise FloorplanError(f"{path}: unparsed JSON ({error})")
    if not isinstance(data, dict):
        raise FloorplanError(f"{path}: unparsed JSON")
    check_groups(data, path, reference)
    return data


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare_outline(actual, reference, known):
    differences = []
    for level in LEVELS:
        for key, label in (("lef_size", "LEF size"), ("gds_die", "GDS die area"), ("notch", "notch")):
            now, then = actual[level][key], reference[level][key]
            if now != then:
                differences.append(f"outline: {level} {label} {text(now)}, {known} {text(then)}")
    return differences


def compare_pins(actual, reference, known):
    differences = []
    for level in LEVELS:
        now, then = actual[level], reference[level]
        for pin in sorted(set(then) - set(now)):
            differences.append(f"pins: {level} {pin}: missing")
        for pin in sorted(set(now) - set(then)):
            differences.append(f"pins: {level} {pin}: not in {known}")
        for pin in sorted(set(now) & set(then)):
            if now[pin] == then[pin]:
                continue
            if len(now[pin]) == 1 and len(then[pin]) == 1:
                differences.append(f"pins: {level} {pin}: {now[pin][0][0]} {text(now[pin][0][1:])}, "
                                   f"{known} {then[pin][0][0]} {text(then[pin][0][1:])}")
                continue
            shapes_now = Counter(tuple(shape) for shape in now[pin])
            shapes_then = Counter(tuple(shape) for shape in then[pin])
            for shape in sorted((shapes_then - shapes_now).elements()):
                differences.append(f"pins: {level} {pin}: lacks {shape[0]} {text(list(shape[1:]))} of {known}")
            for shape in sorted((shapes_now - shapes_then).elements()):
                differences.append(f"pins: {level} {pin}: adds {shape[0]} {text(list(shape[1:]))}")
    return differences


def compare_order(actual, reference, known):
    """Pins that left or joined an edge, then pins out of the longest common order."""
    differences = []
    for level in LEVELS:
        for edge in sorted(set(actual[level]) | set(reference[level]), key=lambda name: (name not in EDGES, name)):
            now, then = actual[level].get(edge, []), reference[level].get(edge, [])
            for pin in then:
                if pin not in now:
                    differences.append(f"pin order: {level} {edge}: lacks {pin}")
            for pin in now:
                if pin not in then:
                    differences.append(f"pin order: {level} {edge}: adds {pin}")
            common_now = [pin for pin in now if pin in then]
            common_then = [pin for pin in then if pin in now]
            matcher = difflib.SequenceMatcher(None, common_then, common_now, autojunk=False)
            kept = {pin for block in matcher.get_matching_blocks() for pin in common_then[block.a:block.a + block.size]}
            for pin in common_now:
                if pin not in kept:
                    differences.append(f"pin order: {level} {edge}: {pin} is {now.index(pin) + 1} of {len(now)}, "
                                       f"{known} {then.index(pin) + 1} of {len(then)}")
    return differences


def compare_places(actual, reference, known, group, level):
    differences = []
    for name in sorted(set(reference) - set(actual)):
        differences.append(f"{group}: {level} {name}: missing")
    for name in sorted(set(actual) - set(reference)):
        differences.append(f"{group}: {level} {name}: not in {known}")
    for name in sorted(set(actual) & set(reference)):
        for key in ("master", "location", "orientation"):
            if actual[name][key] != reference[name][key]:
                differences.append(f"{group}: {level} {name}: {key} {text(actual[name][key])}, "
                                   f"{known} {text(reference[name][key])}")
    return differences


def summaries(reference):
    outline = reference["outline"]
    bank_size, top_size = outline[BANK]["lef_size"], outline[TOP]["lef_size"]
    notches = "".join(f", less a notch of {text(box[2] - box[0])} x {text(box[3] - box[1])} um at {text(box[:2])}"
                      for box in outline[TOP]["notch"])
    pins = reference["pins"]
    order = reference["pin_order"]
    turns = ", ".join(f"{name} {place['orientation']}" for name, place in reference["bank_placements"].items())
    masters = Counter(place["master"] for place in reference["macros"].values())
    return {
        "outline": f"LEF size, GDS die area and notch of 2 levels: {BANK} {text(bank_size[0])} x {text(bank_size[1])} "
                   f"um, {TOP} {text(top_size[0])} x {text(top_size[1])} um{notches}",
        "pins": ", ".join(f"{len(pins[level])} pins of {level} in {sum(len(shapes) for shapes in pins[level].values())} "
                          "rectangles" for level in LEVELS),
        "pin_order": ", ".join(f"{sum(len(order[level][edge]) for edge in EDGES)} signal pins of {level} ("
                               + ", ".join(f"{edge} {len(order[level][edge])}" for edge in EDGES if order[level][edge])
                               + ")" for level in LEVELS),
        "macros": f"{len(reference['macros'])} macros in {BANK} "
                  f"({', '.join(f'{count} {name}' for name, count in sorted(masters.items()))}), "
                  "master, location and orientation",
        "bank_placements": f"{len(reference['bank_placements'])} banks in {TOP} ({turns}), location and orientation",
    }


def compare(actual, reference, header):
    known = f"release {header['release']}" if header.get("release") else "the reference"
    found = {
        "outline": compare_outline(actual["outline"], reference["outline"], known),
        "pins": compare_pins(actual["pins"], reference["pins"], known),
        "pin_order": compare_order(actual["pin_order"], reference["pin_order"], known),
        "macros": compare_places(actual["macros"], reference["macros"], known, "macros", BANK),
        "bank_placements": compare_places(actual["bank_placements"], reference["bank_placements"], known,
                                          "bank placements", TOP),
    }
    lines = summaries(reference)
    total = 0
    for group in GROUPS:
        differences = found[group]
        total += len(differences)
        verdict = f"as in {known}" if not differences else plural(len(differences), "difference")
        print(f"{group.replace('_', ' ')}: {lines[group]}: {verdict}")
        for difference in differences:
            print(f"  {difference}")
    return known, total


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def run_extract(args):
    commit, result = extract(Path(args.views), args.lef)
    if args.commit and not commit.startswith(args.commit) and not args.commit.startswith(commit):
        raise FloorplanError(f"{args.views}: views of commit {commit}, not {args.commit}")
    header = {"generator": str(Path(__file__).resolve().relative_to(ROOT)), "command": shown_command(),
              "commit": commit}
    if args.release:
        header["release"] = args.release
    header["units"] = "um"
    header["note"] = "Generated from the views of the commit above by the command above. Remake it, never edit it."
    with open(args.out, "w") as out:
        out.write(dumps({"header": header, **result}) + "\n")
    print(f"release-floorplan: views of commit {commit} in {args.views}: "
          + ", ".join(f"{len(result['pins'][level])} pins of {level}" for level in LEVELS)
          + f", {len(result['macros'])} macros, {len(result['bank_placements'])} banks, written to {args.out}")


def run_compare(args):
    reference = load(args.reference, reference=True)
    header = reference.get("header", {})
    if args.actual_json:
        actual = load(args.actual_json, reference=False)
        source = f"{shown_path(args.actual_json)} (commit {actual.get('header', {}).get('commit', 'unknown')})"
    else:
        commit, actual = extract(Path(args.views), args.lef)
        check_groups(actual, args.views, reference=False)
        source = f"views of commit {commit} in {shown_path(args.views)}"
    print(f"release-floorplan: {source} against {shown_path(args.reference)} "
          f"(release {header.get('release', 'unknown')}, commit {header.get('commit', 'unknown')})")
    known, total = compare(actual, reference, header)
    if total:
        print(f"release-floorplan: FAIL, {plural(total, 'difference')} from {known}")
        return 1
    print(f"release-floorplan: PASS, the floorplan is as in {known}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef_default = os.environ.get("LEF_FILES", "").split()
    extract_parser = commands.add_parser("extract", help="write the floorplan of a views folder as JSON")
    extract_parser.add_argument("--views", required=True, help="folder with zrop/ and zrop_bank/")
    extract_parser.add_argument("--lef", nargs="+", default=lef_default, help="kit LEF files (default $LEF_FILES)")
    extract_parser.add_argument("--release", help="release that the views are of")
    extract_parser.add_argument("--commit", help="commit that the views must be written at")
    extract_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="compare a views folder with a reference")
    source = compare_parser.add_mutually_exclusive_group()
    source.add_argument("--views", default=str(ROOT / "build" / "views"))
    source.add_argument("--actual-json", help="floorplan already extracted, instead of a views folder")
    compare_parser.add_argument("--lef", nargs="+", default=lef_default, help="kit LEF files (default $LEF_FILES)")
    compare_parser.add_argument("--reference", default=str(REFERENCE))
    args = parser.parse_args()

    try:
        if args.command == "extract":
            run_extract(args)
            return 0
        return run_compare(args)
    except (FloorplanError, OSError) as error:
        print(f"release-floorplan: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
