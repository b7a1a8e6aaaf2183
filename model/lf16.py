from fractions import Fraction

ZERO = 0x0000
MAX_FIELD = 0x7FFF
SIGN = 0x8000
BIAS = 127
FRACTION_BITS = 7
LMUL_OFFSET = 0x3F80
LMUL_CORRECTION = 0x0008


def is_zero(x):
    return (x >> FRACTION_BITS) & 0xFF == 0


def sign_of(x):
    return (x >> 15) & 1


def value(x):
    if is_zero(x):
        return Fraction(0)
    exponent = (x >> FRACTION_BITS) & 0xFF
    mantissa = 128 + (x & 0x7F)
    magnitude = Fraction(mantissa) * Fraction(2) ** (exponent - BIAS - FRACTION_BITS)
    return -magnitude if sign_of(x) else magnitude


def from_fraction(q):
    q = Fraction(q)
    if q == 0:
        return ZERO
    sign = SIGN if q < 0 else 0
    magnitude = abs(q)
    if magnitude >= 2 ** 129:
        return sign | MAX_FIELD
    if magnitude < Fraction(1, 2 ** 126):
        return ZERO

    # exponent such that 2^power <= magnitude < 2^(power+1)
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    power = numerator.bit_length() - denominator.bit_length()
    if Fraction(2) ** power > magnitude:
        power -= 1

    # truncation toward zero of the 8-bit significand
    mantissa = int(magnitude / Fraction(2) ** (power - FRACTION_BITS))
    return sign | ((power + BIAS) << FRACTION_BITS) | (mantissa - 128)


def from_int(k):
    return from_fraction(Fraction(int(k)))


def neg(x):
    if is_zero(x):
        return ZERO
    return x ^ SIGN


def add(x, y):
    return from_fraction(value(x) + value(y))


def _field_result(sign, field):
    if field < 0x0080:
        return ZERO
    if field > MAX_FIELD:
        return sign | MAX_FIELD
    return sign | field


def mul(x, y):
    if is_zero(x) or is_zero(y):
        return ZERO
    sign = (sign_of(x) ^ sign_of(y)) << 15
    field = (x & MAX_FIELD) + (y & MAX_FIELD) - LMUL_OFFSET + LMUL_CORRECTION
    return _field_result(sign, field)


def div(x, y):
    if is_zero(x):
        return ZERO
    sign = (sign_of(x) ^ sign_of(y)) << 15
    if is_zero(y):
        return sign | MAX_FIELD
    field = (x & MAX_FIELD) - (y & MAX_FIELD) + LMUL_OFFSET - LMUL_CORRECTION
    return _field_result(sign, field)


def log2(x):
    # the sign bit is ignored and a zero gives zero, neither arises in the fit
    if is_zero(x):
        return ZERO
    exponent = (x >> FRACTION_BITS) & 0xFF
    fixed = (exponent - BIAS) * 128 + (x & 0x7F)
    return from_fraction(Fraction(fixed, 128))


def to_float(x):
    return float(value(x))
