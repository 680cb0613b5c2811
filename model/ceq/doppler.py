import math

from .fixed import rnd, sat, signed
from .cov import components
from . import sincos

ITERATIONS = 18
ANGLE_BITS = 20
ATAN = [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))) for i in range(ITERATIONS)]

SLOT_SYMBOLS = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13)
RAMP_STEP = 3641

# correlation operands: each 16-bit component rounded to 8 bits
OPERAND_SHIFT = 8
OPERAND_BITS = 8


def operands(word):
    return [(sat(rnd(i, OPERAND_SHIFT), OPERAND_BITS), sat(rnd(q, OPERAND_SHIFT), OPERAND_BITS))
            for i, q in components(word)]


def correlation(symbol_a, symbol_b):
    real = 0
    imag = 0
    for record_a, record_b in zip(symbol_a, symbol_b):
        if not record_b["scheduled"]:
            continue
        a_parts = operands(record_a["smoothed"])
        b_parts = operands(record_b["smoothed"])
        for (a_i, a_q), (b_i, b_q) in zip(a_parts, b_parts):
            real += b_i * a_i + b_q * a_q
            imag += b_q * a_i - b_i * a_q
    return real, imag


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def angle(real, imag):
    if real == 0 and imag == 0:
        return 0

    x = real
    y = imag
    while True:
        if not (fits(x, 24) and fits(y, 24)):
            x >>= 1
            y >>= 1
        elif fits(x, 23) and fits(y, 23):
            x <<= 1
            y <<= 1
        else:
            break

    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]

    return sat(rnd(signed(z, ANGLE_BITS), 4), 16)


def phasor(a16):
    cos, sin = sincos.sincos((a16 & 0xFFFF) >> 6)
    return ((sin & 0xFFFF) << 16) | (cos & 0xFFFF)


def phasors(theta16):
    ramps = []
    for symbol in SLOT_SYMBOLS:
        ramps.append(phasor(rnd(-theta16 * (2 * symbol - 13) * RAMP_STEP, 16)))
    return ramps + [phasor(theta16 >> 1)]


def chunk_doppler(symbol_a, symbol_b):
    """Doppler unit for one chunk.

    symbol_a, symbol_b: the same per-subcarrier records as chunk_covariance (smoothed and
    scheduled are used; symbol A's smoothed word is what EST_A holds). Returns 13 phasors
    {sin, cos} as 32-bit ints: ramp(s) for data symbols s = 0..11, then the half-angle phasor.
    """
    real, imag = correlation(symbol_a, symbol_b)
    return phasors(angle(real, imag))
