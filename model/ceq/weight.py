from .fixed import rnd, sat, usat, signed
from .recip import reciprocal

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
SUBCARRIERS = 12
UNASSIGNED = 1 << 27


def antennas(word):
    return [(signed(word >> (32 * a), 16), signed(word >> (32 * a + 16), 16)) for a in range(4)]


def join(parts):
    word = 0
    for a, (i, q) in enumerate(parts):
        word |= (i & 0xFFFF) << (32 * a) | (q & 0xFFFF) << (32 * a + 16)
    return word


def unpack_inverse(word):
    # full Hermitian matrix of (re, im) mantissas and the exponent G
    exponent = word & 0xFF
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for a in range(4):
        matrix[a][a] = ((word >> (8 + 14 * a)) & 0x3FFF, 0)
    for index, (a, b) in enumerate(PAIRS):
        re = signed(word >> (64 + 32 * index), 16)
        im = signed(word >> (80 + 32 * index), 16)
        matrix[a][b] = (re, im)
        matrix[b][a] = (re, -im)
    return matrix, exponent


def align(word_a, word_b, half):
    cos = signed(half, 16)
    sin = signed(half >> 16, 16)
    h = []
    for (ai, aq), (bi, bq) in zip(antennas(word_a), antennas(word_b)):
        re = cos * (ai + bi) + sin * (bq - aq)
        im = cos * (aq + bq) + sin * (ai - bi)
        h.append((sat(rnd(re, 16), 16), sat(rnd(im, 16), 16)))
    return h


def magnitude(value):
    return value if value >= 0 else ~value


def normalize(values):
    # block exponent nv so that the largest part lands in 16 bits
    combined = 0
    for value in values:
        combined |= magnitude(value)
    shift = combined.bit_length() - 15
    if shift > 0:
        return [sat(rnd(value, shift), 16) for value in values], shift
    return [value << -shift for value in values], shift


def rounded_shift(value, shift, width):
    # value / 2^shift rounded, for a shift of either sign, then saturated
    if shift >= 0:
        return sat(rnd(value, shift), width)
    return sat(value << -shift, width)


def subcarrier(matrix, exponent, b, word_a, word_b, half):
    h = align(word_a, word_b, half)

    # v = M h, exact
    v = []
    for a in range(4):
        re = 0
        im = 0
        for c in range(4):
            mr, mi = matrix[a][c]
            hr, hi = h[c]
            re += mr * hr - mi * hi
            im += mr * hi + mi * hr
        v += [re, im]
    vn, nv = normalize(v)

    # s = Re(h^H v) in units of 2^(nv - G)
    s = 0
    for a in range(4):
        s += h[a][0] * vn[2 * a] + h[a][1] * vn[2 * a + 1]
    s = max(s, 0)
    left = 34 - s.bit_length() if s else 0
    s_norm = s << left
    s_exp = nv - exponent - left

    # x = (b + s) * 2^-frame, below 2^39
    frame = max(s_exp, -38)
    s_term = s_norm >> (frame - s_exp)
    b_term = b << (-16 - frame) if -16 - frame >= 0 else b >> (frame + 16)
    mant, exp = reciprocal(s_term + b_term)

    # weights W = v mant 2^-15, rescaled to a shift in 0..31
    shift_raw = exponent + exp + frame - nv - 15
    shift = min(max(shift_raw, 0), 31)
    extra = 15 + shift_raw - shift
    weights = [rounded_shift(value * mant, min(extra, 32), 16) for value in vn]

    gain_shift = min(max(exp + frame - s_exp - 19, 0), 32)
    gain = usat(rnd((s_norm >> 18) * mant, gain_shift), 16)

    pairs = [(weights[2 * a], weights[2 * a + 1]) for a in range(4)]
    return join(pairs), gain, shift


def chunk_weights(inverse_words, est_a, est_b, half, information):
    """Weight engine for one chunk.

    inverse_words: one inverse word per PRB (ignored where unscheduled); est_a, est_b:
    the EST_A and EST_B words of the chunk's 12p subcarriers; half: the half-angle phasor
    {sin, cos}; information: one dict per PRB with scheduled, user and b (as from
    cov.chunk_covariance). Returns (wgt_words, gain_words), 12p each, as written to WGT
    and GAIN.
    """
    wgt_words = []
    gain_words = []
    for prb, info in enumerate(information):
        if not info["scheduled"]:
            wgt_words += [0] * SUBCARRIERS
            gain_words += [UNASSIGNED] * SUBCARRIERS
            continue
        matrix, exponent = unpack_inverse(inverse_words[prb])
        for k in range(SUBCARRIERS * prb, SUBCARRIERS * (prb + 1)):
            word, gain, shift = subcarrier(matrix, exponent, info["b"], est_a[k], est_b[k], half)
            wgt_words.append(word)
            gain_words.append(gain | shift << 16 | info["user"] << 21)
    return wgt_words, gain_words
