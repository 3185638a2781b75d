# ============================================================================
# bspline.py
# Quantized uniform cubic B-spline weight tables
# ============================================================================

from fractions import Fraction

FRACTION_BITS = 11
TABLE_POINTS  = 65


def round_even(value):
    """Nearest integer to a Fraction, ties to even."""
    floor = value.numerator // value.denominator
    remainder = value - floor
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and floor % 2):
        return floor + 1
    return floor


def basis(t):
    return [(1 - t) ** 3 / 6,
            (3 * t ** 3 - 6 * t ** 2 + 4) / 6,
            (-3 * t ** 3 + 3 * t ** 2 + 3 * t + 1) / 6,
            t ** 3 / 6]


def derivative(t):
    return [-(1 - t) ** 2 / 2,
            (3 * t ** 2 - 4 * t) / 2,
            (-3 * t ** 2 + 2 * t + 1) / 2,
            t ** 2 / 2]


def quantize(values):
    return [round_even(value * (1 << FRACTION_BITS)) for value in values]


def table():
    """(B, B') of entries 0 to 64, four 12-bit weights each."""
    entries = []
    for k in range(TABLE_POINTS):
        t = Fraction(k, 128)
        entries.append((quantize(basis(t)), quantize(derivative(t))))
    return entries
