# ============================================================================
# zrop_tiles.py : tile layouts, encodings and addresses
# ============================================================================

FORMAT_X8D24 = 0
FORMAT_D24S8 = 1
FORMAT_D32F  = 2
FORMAT_S8    = 3

FORMAT_NAMES = {
    "X8D24": FORMAT_X8D24,
    "D24S8": FORMAT_D24S8,
    "D32F":  FORMAT_D32F,
    "S8":    FORMAT_S8,
}

ENCODING_RAW      = 0
ENCODING_DELTA8   = 1
ENCODING_DELTA16  = 2
ENCODING_RESERVED = 3

ENCODING_NAMES = {
    "raw":     ENCODING_RAW,
    "delta8":  ENCODING_DELTA8,
    "delta16": ENCODING_DELTA16,
}

DELTA_BYTES = {
    ENCODING_DELTA8:  1,
    ENCODING_DELTA16: 2,
}

BEAT_BYTES    = 32
TILE_PIXELS   = 64
PIXEL_SAMPLES = 4
BANKS         = 4
WORD_MASK     = 0xFFFFFFFF
ADDRESS_MASK  = (1 << 40) - 1

DEPTH_TILE_SIZE            = 1024
RESOLVED_DEPTH_TILE_SIZE   = 256
STENCIL_TILE_SIZE          = 256
RESOLVED_STENCIL_TILE_SIZE = 64


# ----------------------------------------------------------------------------
# Pixel order
# ----------------------------------------------------------------------------

def pixel_index(x, y):
    if not (0 <= x < 8 and 0 <= y < 8):
        raise ValueError(f"pixel ({x}, {y}) is outside the tile")
    return 4 * (4 * (y // 2) + (x // 2)) + 2 * (y % 2) + (x % 2)


def pixel_position(pixel):
    quad = pixel // 4
    x = 2 * (quad % 4) + pixel % 2
    y = 2 * (quad // 4) + (pixel // 2) % 2
    return x, y


def pixel_bank(pixel):
    return pixel % BANKS


def bank_pixel(pixel):
    return pixel // BANKS


def sample_count(resolved):
    return TILE_PIXELS if resolved else TILE_PIXELS * PIXEL_SAMPLES


# ----------------------------------------------------------------------------
# Depth tiles
# ----------------------------------------------------------------------------

def depth_tile_bytes(encoding, resolved):
    count = sample_count(resolved)
    if encoding == ENCODING_RAW:
        return 4 * count
    if encoding in DELTA_BYTES:
        return BEAT_BYTES + DELTA_BYTES[encoding] * count
    raise ValueError(f"encoding {encoding} is reserved")


def depth_tile_beats(encoding, resolved):
    return depth_tile_bytes(encoding, resolved) // BEAT_BYTES


def decode_depth_tile(image, encoding, resolved):
    expected = depth_tile_bytes(encoding, resolved)
    if len(image) != expected:
        raise ValueError(f"depth tile of {len(image)} bytes, expected {expected}")
    count = sample_count(resolved)

    if encoding == ENCODING_RAW:
        return [int.from_bytes(image[4 * i:4 * i + 4], "little") for i in range(count)]

    # Bytes 4 to 31 of beat 0 are not read.
    base = int.from_bytes(image[0:4], "little")
    width = DELTA_BYTES[encoding]
    samples = []
    for i in range(count):
        start = BEAT_BYTES + width * i
        delta = int.from_bytes(image[start:start + width], "little")
        samples.append((base + delta) & WORD_MASK)
    return samples


def choose_encoding(samples, surface_format, compress):
    if not compress or surface_format not in (FORMAT_X8D24, FORMAT_D32F):
        return ENCODING_RAW
    if surface_format == FORMAT_D32F and any(word >> 31 for word in samples):
        return ENCODING_RAW

    spread = max(samples) - min(samples)
    if spread < 1 << 8:
        return ENCODING_DELTA8
    if spread < 1 << 16:
        return ENCODING_DELTA16
    return ENCODING_RAW


def encode_depth_tile(samples, encoding):
    if len(samples) not in (sample_count(False), sample_count(True)):
        raise ValueError(f"{len(samples)} samples do not make a tile")

    if encoding == ENCODING_RAW:
        return b"".join(word.to_bytes(4, "little") for word in samples)

    width = DELTA_BYTES[encoding]
    base = min(samples)
    header = base.to_bytes(4, "little") + bytes(BEAT_BYTES - 4)
    deltas = b"".join((word - base).to_bytes(width, "little") for word in samples)
    return header + deltas


# ----------------------------------------------------------------------------
# Stencil tiles
# ----------------------------------------------------------------------------

def stencil_tile_bytes(resolved):
    return RESOLVED_STENCIL_TILE_SIZE if resolved else STENCIL_TILE_SIZE


def decode_stencil_tile(image, resolved):
    expected = stencil_tile_bytes(resolved)
    if len(image) != expected:
        raise ValueError(f"stencil tile of {len(image)} bytes, expected {expected}")
    if resolved:
        return list(image)
    return [image[TILE_PIXELS * (i % PIXEL_SAMPLES) + i // PIXEL_SAMPLES]
            for i in range(sample_count(False))]


def encode_stencil_tile(values):
    if len(values) == sample_count(True):
        return bytes(values)
    if len(values) != sample_count(False):
        raise ValueError(f"{len(values)} stencil values do not make a tile")

    image = bytearray(STENCIL_TILE_SIZE)
    for i, value in enumerate(values):
        image[TILE_PIXELS * (i % PIXEL_SAMPLES) + i // PIXEL_SAMPLES] = value
    return bytes(image)


# ----------------------------------------------------------------------------
# Beats and addresses
# ----------------------------------------------------------------------------

def image_beats(image):
    if len(image) % BEAT_BYTES:
        raise ValueError(f"image of {len(image)} bytes is not whole beats")
    return [int.from_bytes(image[start:start + BEAT_BYTES], "little")
            for start in range(0, len(image), BEAT_BYTES)]


def tile_column(tile):
    return tile & 0xFFF


def tile_row(tile):
    return (tile >> 12) & 0xFFF


def tile_address(base, pitch, tile, size):
    if base % BEAT_BYTES:
        raise ValueError(f"base 0x{base:X} is not 32-byte aligned")
    if not 0 <= tile < 1 << 24:
        raise ValueError(f"tile index 0x{tile:X} is wider than 24 bits")

    # The sum wraps at 40 bits, as the address port does.
    offset = (tile_row(tile) * (pitch & 0xFFF) + tile_column(tile)) * size
    return (base + offset) & ADDRESS_MASK
