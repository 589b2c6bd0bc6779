import math

from .fixed import A_FRAC, round_shift

POWER_FRAC = 12
NOISE_FRAC = 8
SINR_WIDTH = 24
SINR_FRAC = 16
SINR_MAX = (1 << SINR_WIDTH) - 1

SEGMENT_BITS = 5
SEGMENTS = 1 << SEGMENT_BITS
TABLE_FRAC = 12
RATE_FRAC = 8
RATE_CAP = 8 << RATE_FRAC

LOG_TABLE = [round(math.log2(1 + j / SEGMENTS) * (1 << TABLE_FRAC)) for j in range(SEGMENTS + 1)]

PRODUCT_SHIFT = A_FRAC + POWER_FRAC + NOISE_FRAC - SINR_FRAC


def clamp(eigenvalue):
    return max(eigenvalue, 0)


def sinr(eigenvalue, exponent, layer_power, inv_noise):
    """Q8.16 SINR of one layer, saturated to 24 bits."""
    product = clamp(eigenvalue) * layer_power * inv_noise
    return min(round_shift(product, PRODUCT_SHIFT - exponent), SINR_MAX)


def rate(value):
    """Q4.8 rate of a Q8.16 SINR from the 32-segment log2(1 + x) table."""
    y = (1 << SINR_FRAC) + value
    if y >= 1 << SINR_WIDTH:
        return RATE_CAP
    top = y.bit_length() - 1
    octave = top - SINR_FRAC
    fraction = (y - (1 << top)) >> octave
    segment = fraction >> (SINR_FRAC - SEGMENT_BITS)
    offset = fraction & ((1 << (SINR_FRAC - SEGMENT_BITS)) - 1)
    slope = LOG_TABLE[segment + 1] - LOG_TABLE[segment]
    interpolated = LOG_TABLE[segment] + ((slope * offset) >> (SINR_FRAC - SEGMENT_BITS))
    value_q12 = (octave << TABLE_FRAC) + interpolated
    return min(round_shift(value_q12, TABLE_FRAC - RATE_FRAC), RATE_CAP)


def user_rate(eigenvalues, exponent, layers, config):
    total = rate(sinr(eigenvalues[0], exponent, config.layer_power0, config.inv_noise))
    if layers == 2:
        total += rate(sinr(eigenvalues[1], exponent, config.layer_power1, config.inv_noise))
    return total
