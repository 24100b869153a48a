# ============================================================================
# zrop_model.py : bit-exact model of one tile copy
# ============================================================================

from dataclasses import dataclass, field

from zrop_conversion import (
    RESOLVE_NONE, UNORM_MAX,
    float_bits_to_unorm, resolve_samples, unorm_to_float_bits,
)
from zrop_tiles import (
    ENCODING_RAW, ENCODING_RESERVED,
    FORMAT_D24S8, FORMAT_D32F, FORMAT_S8, FORMAT_X8D24,
    DEPTH_TILE_SIZE, RESOLVED_DEPTH_TILE_SIZE,
    STENCIL_TILE_SIZE, RESOLVED_STENCIL_TILE_SIZE,
    PIXEL_SAMPLES, TILE_PIXELS,
    choose_encoding, decode_depth_tile, decode_stencil_tile,
    depth_tile_bytes, encode_depth_tile, encode_stencil_tile,
    stencil_tile_bytes, tile_address,
)

FULL_MASK = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Settings and descriptor
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Surface:
    format: int
    base: int = 0
    pitch: int = 0
    separate_stencil: bool = False
    stencil_base: int = 0
    compress: bool = False

    @property
    def has_depth(self):
        return self.format != FORMAT_S8

    @property
    def has_stencil_tile(self):
        if self.format == FORMAT_S8:
            return True
        return self.format in (FORMAT_X8D24, FORMAT_D32F) and self.separate_stencil

    @property
    def has_stencil(self):
        return self.format == FORMAT_D24S8 or self.has_stencil_tile

    @property
    def floating(self):
        return self.format == FORMAT_D32F


def surface_from_registers(format_register, base_low, base_high, pitch_register,
                           stencil_base_low=0, stencil_base_high=0):
    return Surface(
        format=format_register & 0x3,
        base=((base_high & 0xFF) << 32) | (base_low & 0xFFFFFFE0),
        pitch=pitch_register & 0xFFF,
        separate_stencil=bool(format_register >> 2 & 1),
        stencil_base=((stencil_base_high & 0xFF) << 32) | (stencil_base_low & 0xFFFFFFE0),
        compress=bool(format_register >> 3 & 1),
    )


@dataclass(frozen=True)
class Settings:
    source: Surface
    destination: Surface
    resolve: int = RESOLVE_NONE

    @property
    def resolved(self):
        return self.resolve != RESOLVE_NONE


@dataclass(frozen=True)
class Descriptor:
    mask: int
    tile: int
    source_encoding: int = ENCODING_RAW
    destination_encoding: int = ENCODING_RAW
    copy_depth: bool = True
    copy_stencil: bool = True
    reserved: int = 0

    @classmethod
    def from_word(cls, word):
        if not 0 <= word < 1 << 96:
            raise ValueError("a descriptor is 96 bits")
        return cls(
            mask=word & FULL_MASK,
            tile=(word >> 64) & 0xFFFFFF,
            source_encoding=(word >> 88) & 0x3,
            destination_encoding=(word >> 90) & 0x3,
            copy_depth=bool(word >> 92 & 1),
            copy_stencil=bool(word >> 93 & 1),
            reserved=(word >> 94) & 0x3,
        )

    def to_word(self):
        return (self.mask
                | self.tile << 64
                | self.source_encoding << 88
                | self.destination_encoding << 90
                | int(self.copy_depth) << 92
                | int(self.copy_stencil) << 93
                | self.reserved << 94)


@dataclass(frozen=True)
class Status:
    tile: int
    encoding: int
    error: bool


@dataclass
class CopyResult:
    status: Status
    depth: bytes = None
    stencil: bytes = None
    fill: bool = False
    writes: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# Descriptor checks and planes
# ----------------------------------------------------------------------------

def descriptor_error(settings, descriptor):
    source_s8 = settings.source.format == FORMAT_S8
    destination_s8 = settings.destination.format == FORMAT_S8
    if source_s8 != destination_s8:
        return True
    if source_s8 and settings.resolve != RESOLVE_NONE:
        return True
    if descriptor.reserved:
        return True
    return ENCODING_RESERVED in (descriptor.source_encoding, descriptor.destination_encoding)


def depth_copied(settings, descriptor):
    planes = settings.source.has_depth and settings.destination.has_depth
    return descriptor.copy_depth and planes


def stencil_copied(settings, descriptor):
    planes = settings.source.has_stencil and settings.destination.has_stencil
    return descriptor.copy_stencil and planes


def fill_needed(settings, descriptor):
    if descriptor_error(settings, descriptor):
        return False
    destination = settings.destination
    if descriptor.mask != FULL_MASK:
        return True
    if destination.has_depth and not depth_copied(settings, descriptor):
        return True
    return destination.has_stencil and not stencil_copied(settings, descriptor)


def source_depth_needed(settings, descriptor):
    if depth_copied(settings, descriptor):
        return True
    return settings.source.format == FORMAT_D24S8 and stencil_copied(settings, descriptor)


def source_stencil_needed(settings, descriptor):
    return settings.source.has_stencil_tile and stencil_copied(settings, descriptor)


def old_depth_needed(settings, descriptor):
    if not settings.destination.has_depth:
        return False
    if not fill_needed(settings, descriptor):
        return False
    if descriptor.mask != FULL_MASK or not depth_copied(settings, descriptor):
        return True
    return settings.destination.format == FORMAT_D24S8


def old_stencil_needed(settings, descriptor):
    if not settings.destination.has_stencil_tile:
        return False
    return descriptor.mask != FULL_MASK or not stencil_copied(settings, descriptor)


# ----------------------------------------------------------------------------
# Addresses
# ----------------------------------------------------------------------------

def depth_tile_address(surface, tile, resolved):
    size = RESOLVED_DEPTH_TILE_SIZE if resolved else DEPTH_TILE_SIZE
    return tile_address(surface.base, surface.pitch, tile, size)


def stencil_tile_address(surface, tile, resolved):
    size = RESOLVED_STENCIL_TILE_SIZE if resolved else STENCIL_TILE_SIZE
    base = surface.base if surface.format == FORMAT_S8 else surface.stencil_base
    return tile_address(base, surface.pitch, tile, size)


# ----------------------------------------------------------------------------
# Conversion of one sample
# ----------------------------------------------------------------------------

def convert_sample(word, source_format, destination_format):
    destination_floating = destination_format == FORMAT_D32F
    if source_format == FORMAT_D32F:
        return word if destination_floating else float_bits_to_unorm(word)

    # Bits 31:24 of a unorm source are stencil or zero and never depth.
    unorm = word & UNORM_MAX
    return unorm_to_float_bits(unorm) if destination_floating else unorm


# ----------------------------------------------------------------------------
# Copy of one tile
# ----------------------------------------------------------------------------

def copy_tile(settings, descriptor, source_depth=None, source_stencil=None,
              destination_depth=None, destination_stencil=None):
    source = settings.source
    destination = settings.destination
    resolved = settings.resolved

    if descriptor_error(settings, descriptor):
        status = Status(descriptor.tile, descriptor.destination_encoding, True)
        return CopyResult(status)

    copy_depth = depth_copied(settings, descriptor)
    copy_stencil = stencil_copied(settings, descriptor)

    # Source planes
    source_words = None
    if source_depth_needed(settings, descriptor):
        source_words = decode_depth_tile(require(source_depth, "source depth tile"),
                                         descriptor.source_encoding, False)

    source_stencil_values = None
    if copy_stencil and source.format == FORMAT_D24S8:
        source_stencil_values = [word >> 24 for word in source_words]
    elif copy_stencil:
        source_stencil_values = decode_stencil_tile(
            require(source_stencil, "source stencil tile"), False)

    # Fill
    old_words = None
    if old_depth_needed(settings, descriptor):
        old_words = decode_depth_tile(require(destination_depth, "destination depth tile"),
                                      descriptor.destination_encoding, resolved)

    old_stencil = None
    if old_stencil_needed(settings, descriptor):
        old_stencil = decode_stencil_tile(
            require(destination_stencil, "destination stencil tile"), resolved)

    # Pixels
    per_pixel = 1 if resolved else PIXEL_SAMPLES
    depth_out = []
    stencil_out = []
    for pixel in range(TILE_PIXELS):
        selected = bool(descriptor.mask >> pixel & 1)
        first = PIXEL_SAMPLES * pixel

        new_depth = None
        if copy_depth and selected:
            converted = [convert_sample(word, source.format, destination.format)
                         for word in source_words[first:first + PIXEL_SAMPLES]]
            if resolved:
                converted = [resolve_samples(converted, settings.resolve, destination.floating)]
            new_depth = converted

        new_stencil = None
        if copy_stencil and selected:
            new_stencil = source_stencil_values[first:first + per_pixel]

        for j in range(per_pixel):
            index = per_pixel * pixel + j
            if destination.format == FORMAT_D24S8:
                depth = new_depth[j] if new_depth is not None else old_words[index] & UNORM_MAX
                stencil = new_stencil[j] if new_stencil is not None else old_words[index] >> 24
                depth_out.append(stencil << 24 | depth)
            elif destination.has_depth:
                depth_out.append(new_depth[j] if new_depth is not None else old_words[index])

            if destination.has_stencil_tile:
                stencil_out.append(new_stencil[j] if new_stencil is not None else old_stencil[index])

    # Encoding
    encoding = ENCODING_RAW
    depth_image = None
    if destination.has_depth:
        encoding = choose_encoding(depth_out, destination.format, destination.compress)
        depth_image = encode_depth_tile(depth_out, encoding)

    stencil_image = None
    if destination.has_stencil_tile:
        stencil_image = encode_stencil_tile(stencil_out)

    status = Status(descriptor.tile, encoding, False)
    return CopyResult(status, depth_image, stencil_image, fill_needed(settings, descriptor))


def require(image, name):
    if image is None:
        raise ValueError(f"the copy needs the {name}")
    return image


# ----------------------------------------------------------------------------
# Copy through fabric memory
# ----------------------------------------------------------------------------

class FabricMemory:

    def __init__(self):
        self.contents = {}

    def write(self, address, data):
        for offset, value in enumerate(data):
            self.contents[address + offset] = value

    def read(self, address, length):
        missing = [address + offset for offset in range(length)
                   if address + offset not in self.contents]
        if missing:
            raise LookupError(f"read of unwritten byte 0x{missing[0]:010X}")
        return bytes(self.contents[address + offset] for offset in range(length))

    def copy(self):
        duplicate = FabricMemory()
        duplicate.contents = dict(self.contents)
        return duplicate


def run_copy(memory, settings, descriptor, commit=True):
    source = settings.source
    destination = settings.destination
    resolved = settings.resolved
    tile = descriptor.tile

    if descriptor_error(settings, descriptor):
        return copy_tile(settings, descriptor)

    images = {}
    if source_depth_needed(settings, descriptor):
        length = depth_tile_bytes(descriptor.source_encoding, False)
        images["source_depth"] = memory.read(depth_tile_address(source, tile, False), length)
    if source_stencil_needed(settings, descriptor):
        length = stencil_tile_bytes(False)
        images["source_stencil"] = memory.read(stencil_tile_address(source, tile, False), length)
    if old_depth_needed(settings, descriptor):
        length = depth_tile_bytes(descriptor.destination_encoding, resolved)
        address = depth_tile_address(destination, tile, resolved)
        images["destination_depth"] = memory.read(address, length)
    if old_stencil_needed(settings, descriptor):
        length = stencil_tile_bytes(resolved)
        address = stencil_tile_address(destination, tile, resolved)
        images["destination_stencil"] = memory.read(address, length)

    result = copy_tile(settings, descriptor, **images)

    if result.depth is not None:
        result.writes.append((depth_tile_address(destination, tile, resolved), result.depth))
    if result.stencil is not None:
        result.writes.append((stencil_tile_address(destination, tile, resolved), result.stencil))
    if commit:
        for address, image in result.writes:
            memory.write(address, image)
    return result


def expected_status(settings, descriptor, memory=None):
    if descriptor_error(settings, descriptor):
        return Status(descriptor.tile, descriptor.destination_encoding, True)

    destination = settings.destination
    if not destination.compress or destination.format not in (FORMAT_X8D24, FORMAT_D32F):
        return Status(descriptor.tile, ENCODING_RAW, False)

    # A compressed destination takes its encoding from the data.
    if memory is None:
        raise ValueError("the encoding of a compressed destination needs the tiles")
    return run_copy(memory, settings, descriptor, commit=False).status
