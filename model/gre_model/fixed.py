import math

# cordic datapath: signed, 24 bits, 18 fraction bits
CORDIC_WIDTH = 24
CORDIC_FRAC = 18

# matrix state: Q3.15 in 18 bits; eigenvectors: Q1.18 in 20 bits
A_WIDTH = 18
A_FRAC = 15
V_WIDTH = 20
V_FRAC = 18

# angle path: signed radians, 23 bits, 20 fraction bits
ANGLE_WIDTH = 23
ANGLE_FRAC = 20

ITERATIONS = 16

# constants scaled by 2^20
CONST_FRAC = 20


def gain(iterations=ITERATIONS):
    value = 1.0
    for i in range(iterations):
        value *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return value


GAIN = gain()
GAIN_Q = round(GAIN * 2 ** CONST_FRAC)
INV_GAIN_Q = round(2 ** CONST_FRAC / GAIN)
INV_GAIN2_Q = round(2 ** CONST_FRAC / GAIN ** 2)
ATAN_Q = [round(math.atan(2.0 ** -i) * 2 ** ANGLE_FRAC) for i in range(ITERATIONS)]


def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Arithmetic right shift by shift bits, rounding half to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def const_mul(value, constant, shift):
    """value * constant / 2^(CONST_FRAC + shift), rounded half to even."""
    return round_shift(value * constant, CONST_FRAC + shift)
