# ============================================================================
# zrop_conversion.py : depth sample conversion and resolve
# ============================================================================

from fractions import Fraction

UNORM_MAX = 0xFFFFFF

SIGN_BIT      = 0x80000000
MANTISSA_MASK = 0x007FFFFF
WORD_MASK     = 0xFFFFFFFF

RESOLVE_NONE        = 0
RESOLVE_MIN         = 1
RESOLVE_MAX         = 2
RESOLVE_SAMPLE_ZERO = 3

RESOLVE_NAMES = {
    "none":        RESOLVE_NONE,
    "min":         RESOLVE_MIN,
    "max":         RESOLVE_MAX,
    "sample_zero": RESOLVE_SAMPLE_ZERO,
}


# ----------------------------------------------------------------------------
# IEEE single fields
# ----------------------------------------------------------------------------

def float_exponent(bits):
    return (bits >> 23) & 0xFF


def float_is_nan(bits):
    return float_exponent(bits) == 0xFF and (bits & MANTISSA_MASK) != 0


def float_value(bits):
    exponent = float_exponent(bits)
    mantissa = bits & MANTISSA_MASK
    if exponent == 0xFF:
        raise ValueError(f"0x{bits:08X} is not a finite number")

    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << 149)
    else:
        magnitude = (mantissa | 0x800000) * Fraction(2) ** (exponent - 150)

    return -magnitude if bits & SIGN_BIT else magnitude


def round_half_even(value):
    whole = value.numerator // value.denominator
    remainder = value - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return whole


def float_bits_from_value(value):
    value = Fraction(value)
    if value <= 0:
        raise ValueError("only positive values are rounded here")

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1

    mantissa = round_half_even(value / Fraction(2) ** (exponent - 23))
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1

    biased = exponent + 127
    if not 1 <= biased <= 254:
        raise ValueError(f"{value} is outside the normal single range")
    return (biased << 23) | (mantissa & MANTISSA_MASK)


# ----------------------------------------------------------------------------
# Unorm24 and D32F
# ----------------------------------------------------------------------------

def unorm_to_float_bits(unorm):
    if not 0 <= unorm <= UNORM_MAX:
        raise ValueError(f"0x{unorm:X} is not a 24-bit unorm")
    if unorm == 0:
        return 0
    return float_bits_from_value(Fraction(unorm, UNORM_MAX))


def float_bits_to_unorm(bits):
    if not 0 <= bits <= WORD_MASK:
        raise ValueError(f"0x{bits:X} is not a 32-bit word")

    # Clamp
    if float_is_nan(bits) or bits & SIGN_BIT:
        return 0
    exponent = float_exponent(bits)
    if exponent == 0:
        return 0
    if exponent == 0xFF:
        return UNORM_MAX

    value = float_value(bits)
    if value >= 1:
        return UNORM_MAX
    return round_half_even(value * UNORM_MAX)


# ----------------------------------------------------------------------------
# Resolve
# ----------------------------------------------------------------------------

def total_order_key(bits):
    if bits & SIGN_BIT:
        return ~bits & WORD_MASK
    return bits | SIGN_BIT


def resolve_samples(samples, mode, floating):
    key = total_order_key if floating else None
    if mode == RESOLVE_MIN:
        return min(samples, key=key)
    if mode == RESOLVE_MAX:
        return max(samples, key=key)
    if mode == RESOLVE_SAMPLE_ZERO:
        return samples[0]
    raise ValueError(f"resolve mode {mode} gives no single sample")
