# ============================================================================
# test_model.py : hand-worked cases for the tile copy model
# ============================================================================

import copy
import json
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import zrop_conversion as conversion
import zrop_model as model
import zrop_tiles as tiles


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def number(value):
    if isinstance(value, bool):
        raise ValueError(f"{value} is not a number")
    if isinstance(value, int):
        return value
    return int(value, 0)


def load_group(file_name, group):
    with open(CASES / file_name) as handle:
        entries = json.load(handle)[group]
    if not entries:
        raise ValueError(f"{file_name} has no cases in {group}")
    for entry in entries:
        if "why" not in entry:
            raise ValueError(f"{file_name} {group}: a case has no 'why'")
    return entries


def case_name(entry, position):
    return entry.get("name", f"case{position}")


def cases(file_name, group):
    def attach(function):
        function.case_source = (file_name, group)
        return function
    return attach


def pytest_generate_tests(metafunc):
    source = getattr(metafunc.function, "case_source", None)
    if source is None or "case" not in metafunc.fixturenames:
        return
    entries = load_group(*source)
    names = [case_name(entry, position) for position, entry in enumerate(entries)]
    metafunc.parametrize("case", entries, ids=names)


# ----------------------------------------------------------------------------
# Independent image builders
# ----------------------------------------------------------------------------

def sequence(spec, width):
    count = number(spec["count"])
    fill = number(spec.get("fill", 0))
    step = number(spec.get("step", 0))
    limit = 1 << width
    values = [(fill + step * i) % limit for i in range(count)]
    for index, value in spec.get("set", {}).items():
        values[int(index)] = number(value)
    for value in values:
        if not 0 <= value < limit:
            raise ValueError(f"0x{value:X} does not fit {width} bits")
    return values


def build_image(spec):
    kinds = [kind for kind in ("words", "bytes", "delta8", "delta16") if kind in spec]
    if len(kinds) != 1:
        raise ValueError(f"image needs exactly one of words, bytes, delta8, delta16: {spec}")
    kind = kinds[0]
    body = spec[kind]

    if kind == "words":
        return b"".join(value.to_bytes(4, "little") for value in sequence(body, 32))
    if kind == "bytes":
        return bytes(sequence(body, 8))

    width = 1 if kind == "delta8" else 2
    header = number(body["base"]).to_bytes(4, "little") + bytes(28)
    deltas = sequence(body, 8 * width)
    return header + b"".join(value.to_bytes(width, "little") for value in deltas)


def image_encoding(spec):
    for name in ("delta8", "delta16"):
        if name in spec:
            return tiles.ENCODING_NAMES[name]
    return tiles.ENCODING_RAW


def check_image(image, expected, label):
    if "length" in expected:
        assert len(image) == expected["length"], f"{label}: length {len(image)}, expected {expected['length']}"
    for offset, value in expected.get("words", {}).items():
        start = int(offset)
        found = int.from_bytes(image[start:start + 4], "little")
        assert found == number(value), f"{label}: word at {start} is 0x{found:08X}, expected {value}"
    for offset, value in expected.get("bytes", {}).items():
        found = image[int(offset)]
        assert found == number(value), f"{label}: byte {offset} is 0x{found:02X}, expected {value}"


# ----------------------------------------------------------------------------
# Conversion and resolve
# ----------------------------------------------------------------------------

@cases("conversions.json", "unorm_to_float")
def test_unorm_to_float(case):
    found = conversion.unorm_to_float_bits(number(case["unorm"]))
    assert found == number(case["float"]), f"gave 0x{found:08X}, expected {case['float']}"


@cases("conversions.json", "float_to_unorm")
def test_float_to_unorm(case):
    found = conversion.float_bits_to_unorm(number(case["float"]))
    assert found == number(case["unorm"]), f"gave 0x{found:06X}, expected {case['unorm']}"


@cases("conversions.json", "total_order")
def test_total_order(case):
    lower = conversion.total_order_key(number(case["lower"]))
    higher = conversion.total_order_key(number(case["higher"]))
    assert lower < higher, f"{case['lower']} is not below {case['higher']}"


@cases("conversions.json", "resolve")
def test_resolve(case):
    samples = [number(value) for value in case["samples"]]
    mode = conversion.RESOLVE_NAMES[case["mode"]]
    floating = tiles.FORMAT_NAMES[case["format"]] == tiles.FORMAT_D32F
    found = conversion.resolve_samples(samples, mode, floating)
    assert found == number(case["result"]), f"gave 0x{found:08X}, expected {case['result']}"


def test_unorm_round_trip():
    values = list(range(0, 1 << 24, 4099)) + [0x7FFFFF, 0x800000, 0xFFFFFE, 0xFFFFFF]
    for unorm in values:
        bits = conversion.unorm_to_float_bits(unorm)
        assert conversion.float_bits_to_unorm(bits) == unorm, f"0x{unorm:06X} came back changed"


# ----------------------------------------------------------------------------
# Tile layouts and encodings
# ----------------------------------------------------------------------------

@cases("tiles.json", "pixel_order")
def test_pixel_order(case):
    pixel = tiles.pixel_index(case["x"], case["y"])
    assert pixel == case["pixel"], f"pixel {pixel}, expected {case['pixel']}"
    assert tiles.pixel_position(pixel) == (case["x"], case["y"])
    assert tiles.pixel_bank(pixel) == case["bank"]
    assert tiles.bank_pixel(pixel) == case["bank_pixel"]


@cases("tiles.json", "tile_sizes")
def test_tile_sizes(case):
    if case["kind"] == "depth":
        encoding = tiles.ENCODING_NAMES[case["encoding"]]
        beats = tiles.depth_tile_beats(encoding, case["resolved"])
    else:
        beats = tiles.stencil_tile_bytes(case["resolved"]) // tiles.BEAT_BYTES
    assert beats == case["beats"], f"{beats} beats, expected {case['beats']}"


@cases("tiles.json", "beats")
def test_beats(case):
    found = tiles.image_beats(build_image(case["image"]))
    assert found == [number(value) for value in case["beats"]]


@cases("tiles.json", "decode")
def test_decode(case):
    spec = case["image"]
    samples = tiles.decode_depth_tile(build_image(spec), image_encoding(spec), case["resolved"])
    assert len(samples) == tiles.sample_count(case["resolved"])
    for index, value in case["samples"].items():
        found = samples[int(index)]
        assert found == number(value), f"sample {index} is 0x{found:08X}, expected {value}"


@cases("tiles.json", "encode")
def test_encode(case):
    samples = sequence(case["samples"], 32)
    surface_format = tiles.FORMAT_NAMES[case["format"]]
    encoding = tiles.choose_encoding(samples, surface_format, case["compress"])
    assert encoding == tiles.ENCODING_NAMES[case["encoding"]], f"encoding {encoding}, expected {case['encoding']}"

    image = tiles.encode_depth_tile(samples, encoding)
    check_image(image, case, case["name"])
    assert tiles.decode_depth_tile(image, encoding, len(samples) == 64) == samples


@cases("tiles.json", "stencil")
def test_stencil(case):
    image = build_image(case["image"])
    values = tiles.decode_stencil_tile(image, case["resolved"])
    for index, value in case["values"].items():
        found = values[int(index)]
        assert found == number(value), f"sample {index} is {found}, expected {value}"
    assert tiles.encode_stencil_tile(values) == image


@cases("tiles.json", "addresses")
def test_addresses(case):
    found = tiles.tile_address(number(case["base"]), number(case["pitch"]),
                               number(case["tile"]), number(case["size"]))
    assert found == number(case["address"]), f"address 0x{found:010X}, expected {case['address']}"


@cases("tiles.json", "registers")
def test_registers(case):
    surface = model.surface_from_registers(
        number(case["format"]), number(case["base_low"]), number(case["base_high"]),
        number(case["pitch"]), number(case["stencil_base_low"]), number(case["stencil_base_high"]))
    expected = case["surface"]
    assert surface.format == tiles.FORMAT_NAMES[expected["format"]]
    assert surface.separate_stencil == expected["stencil"]
    assert surface.compress == expected["compress"]

    tile = number(case["tile"])
    if "depth_address" in case:
        found = model.depth_tile_address(surface, tile, case["resolved"])
        assert found == number(case["depth_address"]), f"depth address 0x{found:010X}"
    if "stencil_address" in case:
        found = model.stencil_tile_address(surface, tile, case["resolved"])
        assert found == number(case["stencil_address"]), f"stencil address 0x{found:010X}"


# ----------------------------------------------------------------------------
# Descriptors and copies
# ----------------------------------------------------------------------------

def build_descriptor(fields, default_tile):
    return model.Descriptor(
        mask=number(fields.get("mask", model.FULL_MASK)),
        tile=number(fields.get("tile", default_tile)),
        source_encoding=number(fields.get("src_encoding", 0)),
        destination_encoding=number(fields.get("dst_encoding", 0)),
        copy_depth=fields.get("copy_depth", True),
        copy_stencil=fields.get("copy_stencil", True),
        reserved=number(fields.get("reserved", 0)),
    )


def build_surface(defaults, fields):
    return model.Surface(
        format=tiles.FORMAT_NAMES[fields["format"]],
        base=number(defaults["base"]),
        pitch=number(defaults["pitch"]),
        separate_stencil=fields.get("stencil", False),
        stencil_base=number(defaults["stencil_base"]),
        compress=fields.get("compress", False),
    )


def copy_defaults():
    with open(CASES / "copies.json") as handle:
        return json.load(handle)["defaults"]


@cases("copies.json", "descriptors")
def test_descriptor_word(case):
    word = number(case["word"])
    expected = build_descriptor(case["fields"], 0)
    assert model.Descriptor.from_word(word) == expected
    assert expected.to_word() == word


@cases("copies.json", "copies")
def test_copy(case):
    defaults = copy_defaults()
    settings = model.Settings(
        source=build_surface(defaults["source"], case["source"]),
        destination=build_surface(defaults["destination"], case["destination"]),
        resolve=conversion.RESOLVE_NAMES[case.get("resolve", "none")],
    )
    descriptor = build_descriptor(case["descriptor"], number(defaults["tile"]))

    memory = model.FabricMemory()
    for entry in case["memory"]:
        memory.write(number(entry["address"]), build_image(entry))
    before = memory.copy()

    expect = case["expect"]
    status = model.expected_status(settings, descriptor, before)
    result = model.run_copy(memory, settings, descriptor)

    assert result.status == status, "expected_status disagrees with the copy"
    assert result.status.tile == descriptor.tile
    assert result.status.error == expect["error"], f"error {result.status.error}"
    assert result.status.encoding == expect["encoding"], f"encoding {result.status.encoding}"
    assert result.fill == expect["fill"], f"fill {result.fill}"

    writes = expect["writes"]
    assert len(result.writes) == len(writes), f"{len(result.writes)} tiles written, expected {len(writes)}"
    for (address, image), expected in zip(result.writes, writes):
        unknown = set(expected) - {"address", "length", "words", "bytes"}
        assert not unknown and "length" in expected, f"write expectation not understood: {expected}"
        assert address == number(expected["address"]), f"write to 0x{address:010X}, expected {expected['address']}"
        check_image(image, expected, f"tile at {expected['address']}")
        assert memory.read(address, len(image)) == image
    if not writes:
        assert memory.contents == before.contents, "a rejected copy changed memory"


# ----------------------------------------------------------------------------
# The checker itself
# ----------------------------------------------------------------------------

def test_checker_rejects_corrupted_value():
    entry = copy.deepcopy(load_group("conversions.json", "unorm_to_float")[1])
    entry["float"] = hex(number(entry["float"]) - 1)
    try:
        test_unorm_to_float(entry)
    except AssertionError:
        return
    raise AssertionError("a corrupted expected value passed")


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    tests = [value for name, value in globals().items()
             if name.startswith("test_") and callable(value)]

    for test in tests:
        source = getattr(test, "case_source", None)
        try:
            entries = load_group(*source) if source else [None]
        except Exception:
            failed += 1
            print(f"FAILED {test.__name__}: cases not loaded")
            traceback.print_exc()
            continue

        for position, entry in enumerate(entries):
            label = test.__name__ if entry is None else f"{test.__name__}[{case_name(entry, position)}]"
            try:
                test() if entry is None else test(entry)
                passed += 1
            except Exception as error:
                failed += 1
                print(f"FAILED {label}: {type(error).__name__}: {error}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
