# ============================================================================
# fixed.py
# Rounding, saturation and complex integer helpers
# ============================================================================


def rnd(value, shift):
    if shift < 0:
        raise ValueError("negative shift")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def trunc(tap):
    return tap >> 4


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Complex values as (I, Q) tuples
# ----------------------------------------------------------------------------

def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def ctrunc(a):
    return (a[0] >> 4, a[1] >> 4)


def sgn(value):
    return 1 if value >= 0 else -1
