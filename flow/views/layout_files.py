# ============================================================================
# layout_files.py : LEF, DEF and netlist readers for the view checks
# ============================================================================

import re


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_tokens(path):
    with open(path) as source:
        text = re.sub(r"#[^\n]*", "", source.read())
    return text.split()


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def read_lef(path):
    """Units, routing layers and blocks: {name: {class, size, pins, obs}} in microns."""
    tokens = lef_tokens(path)
    result = {"dbu": None, "routing": [], "macros": {}}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("UNITS", "PROPERTYDEFINITIONS"):
            end = index + 1
            while not (tokens[end] == "END" and tokens[end + 1] == token):
                if tokens[end:end + 2] == ["DATABASE", "MICRONS"]:
                    result["dbu"] = int(float(tokens[end + 2]))
                end += 1
            index = end + 2
        elif token == "MACRO":
            name = tokens[index + 1]
            index, macro = read_macro(tokens, index + 2, name)
            result["macros"][name] = macro
        elif token in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = index + 2
            while not (tokens[end] == "END" and tokens[end + 1] == name):
                if token == "LAYER" and tokens[end:end + 2] == ["TYPE", "ROUTING"] and name not in result["routing"]:
                    result["routing"].append(name)
                end += 1
            index = end + 2
        elif token == "END":
            index += 2
        else:
            index = skip_statement(tokens, index)
    return result


def read_rects(tokens, index, closing, shapes):
    """LAYER and RECT statements up to a bare END, as (layer, x0, y0, x1, y1)."""
    layer = None
    while tokens[index] != closing:
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif token == "RECT":
            if tokens[index + 1] == "MASK":
                numbers = tokens[index + 3:index + 7]
            else:
                numbers = tokens[index + 1:index + 5]
            shapes.append((layer,) + tuple(float(word) for word in numbers))
            index = skip_statement(tokens, index)
        elif token in ("POLYGON", "VIA", "WIDTH", "PATH"):
            raise LayoutError(f"{token} shapes are not read here")
        else:
            index = skip_statement(tokens, index)
    return index + 1


def read_macro(tokens, index, name):
    macro = {"class": None, "size": None, "pins": {}, "obs": []}
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        token = tokens[index]
        if token == "CLASS":
            macro["class"] = tokens[index + 1]
            index = skip_statement(tokens, index)
        elif token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        elif token == "PIN":
            pin = tokens[index + 1]
            shapes = macro["pins"].setdefault(pin, [])
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "PORT":
                    index = read_rects(tokens, index + 1, "END", shapes)
                else:
                    index = skip_statement(tokens, index)
            index += 2
        elif token == "OBS":
            index = read_rects(tokens, index + 1, "END", macro["obs"])
        else:
            index = skip_statement(tokens, index)
    return index + 2, macro


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def numbers_in(text):
    return [int(float(word)) for word in re.findall(r"-?\d+(?:\.\d+)?", text)]


def read_def(path, masters=()):
    """Design name, units, die box, blockages and the placements of masters."""
    result = {"design": None, "dbu": None, "die": None, "placement_blockages": [], "layer_blockages": [],
              "placements": []}
    section = None
    wanted = set(masters)
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    result["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    result["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = numbers_in(line)
                    xs, ys = points[0::2], points[1::2]
                    result["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] == "NETS" and not wanted:
                    break
            elif words[0] == "END" and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and words[0] == "-":
                box = tuple(numbers_in(line[line.index("RECT"):]))
                if words[1] == "PLACEMENT":
                    result["placement_blockages"].append(box)
                elif words[1] == "LAYER":
                    result["layer_blockages"].append((words[2], box))
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in wanted:
                match = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise LayoutError(f"{path}: {words[1]} has no placement on its line")
                result["placements"].append((words[1], words[2], int(match.group(2)), int(match.group(3)),
                                             match.group(4)))
    if result["dbu"] is None or result["die"] is None:
        raise LayoutError(f"{path}: no units or die area")
    return result


def notch(design):
    """The notch, which the floorplan marks as the only placement blockage."""
    blockages = design["placement_blockages"]
    if len(blockages) != 1:
        raise LayoutError(f"expected the notch as the only placement blockage, found {len(blockages)}")
    return blockages[0]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def netlist_ports(path, module):
    """Port bits of a module in a flat Verilog netlist."""
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(module), text)
    if not start:
        raise LayoutError(f"{path}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    header = body[:body.index(";")]
    names = [name.strip().lstrip("\\") for name in header.strip(" \n(").rstrip(")").split(",")]
    ranges = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for name in match.group(5).split(","):
            ranges[name.strip().lstrip("\\")] = match.group(2) and (int(match.group(3)), int(match.group(4)))
    bits = set()
    for name in names:
        if name not in ranges:
            raise LayoutError(f"{path}: port {name} has no direction")
        if ranges[name]:
            high, low = ranges[name]
            bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            bits.add(name)
    return bits


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def covered_area(boxes, window):
    """Area of the window that the union of the boxes covers."""
    x0, y0, x1, y1 = window
    clipped = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(box, other):
    """True where two boxes share more than an edge."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]
