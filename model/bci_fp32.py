# Goldeye-BCI FP32 arithmetic

import math

QUIET_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

ZERO = "zero"
FINITE = "finite"
INFINITE = "infinite"
NAN = "nan"


def decode(word):
    """Return (kind, sign, significand, exponent), the value being significand * 2^exponent.

    An input whose exponent field is zero is read as a zero of its sign.
    """
    word &= 0xFFFFFFFF
    sign = word >> 31
    biased = (word >> 23) & 0xFF
    fraction = word & 0x7FFFFF
    if biased == 0:
        return ZERO, sign, 0, 0
    if biased == 0xFF:
        if fraction:
            return NAN, 0, 0, 0
        return INFINITE, sign, 0, 0
    return FINITE, sign, fraction | 0x800000, biased - 150


def zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


def infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def round_exact(sign, numerator, denominator, exponent):
    """Round sign * numerator / denominator * 2^exponent (numerator > 0) to a word."""

    # find the leading bit position b of numerator / denominator
    position = numerator.bit_length() - denominator.bit_length()
    if position >= 0:
        below = numerator < (denominator << position)
    else:
        below = (numerator << -position) < denominator
    if below:
        position -= 1

    # take 24 significant bits and the remainder
    shift = 23 - position
    if shift >= 0:
        scaled_numerator, scaled_denominator = numerator << shift, denominator
    else:
        scaled_numerator, scaled_denominator = numerator, denominator << -shift
    significand, remainder = divmod(scaled_numerator, scaled_denominator)
    biased = exponent + position + 127

    # round to nearest, ties to even, with an unbounded exponent
    twice_remainder = 2 * remainder
    if twice_remainder > scaled_denominator or (
        twice_remainder == scaled_denominator and significand & 1
    ):
        significand += 1
        if significand == 1 << 24:
            significand = 1 << 23
            biased += 1

    # saturate and flush on the rounded magnitude
    if biased >= 0xFF:
        return infinity(sign)
    if biased <= 0:
        return zero(sign)
    return (sign << 31) | (biased << 23) | (significand - (1 << 23))


def mul(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    if NAN in (kind_a, kind_b):
        return QUIET_NAN
    sign = sign_a ^ sign_b
    if INFINITE in (kind_a, kind_b):
        if ZERO in (kind_a, kind_b):
            return QUIET_NAN
        return infinity(sign)
    if ZERO in (kind_a, kind_b):
        return zero(sign)
    return round_exact(sign, significand_a * significand_b, 1, exponent_a + exponent_b)


def add(a, b):
    kind_a, sign_a, significand_a, exponent_a = decode(a)
    kind_b, sign_b, significand_b, exponent_b = decode(b)
    if NAN in (kind_a, kind_b):
        return QUIET_NAN

    # infinities
    if kind_a == INFINITE and kind_b == INFINITE:
        if sign_a != sign_b:
            return QUIET_NAN
        return infinity(sign_a)
    if kind_a == INFINITE:
        return infinity(sign_a)
    if kind_b == INFINITE:
        return infinity(sign_b)

    # zero addends
    if kind_a == ZERO and kind_b == ZERO:
        return zero(sign_a & sign_b)
    if kind_a == ZERO:
        return b & 0xFFFFFFFF
    if kind_b == ZERO:
        return a & 0xFFFFFFFF

    # exact sum on the lower exponent
    exponent = min(exponent_a, exponent_b)
    value_a = significand_a << (exponent_a - exponent)
    value_b = significand_b << (exponent_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return POSITIVE_ZERO
    if total < 0:
        return round_exact(1, -total, 1, exponent)
    return round_exact(0, total, 1, exponent)


def negate(a):
    return (a ^ 0x80000000) & 0xFFFFFFFF


def sub(a, b):
    return add(a, negate(b))


def rcp(a):
    kind, sign, significand, exponent = decode(a)
    if kind == NAN:
        return QUIET_NAN
    if kind == ZERO:
        return infinity(sign)
    if kind == INFINITE:
        return zero(sign)
    return round_exact(sign, 1, significand, -exponent)


def from_float(value):
    """Word of a Python float, rounded by the same rules."""
    if math.isnan(value):
        return QUIET_NAN
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return infinity(sign)
    if value == 0:
        return zero(sign)
    numerator, denominator = abs(value).as_integer_ratio()
    return round_exact(sign, numerator, denominator, 0)

