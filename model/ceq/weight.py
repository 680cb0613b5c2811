from .fixed import rnd, sat, usat, signed
from .layout import PAIRS, INVERSE
from .recip import reciprocal

SUBCARRIERS = 12
UNASSIGNED = 1 << 27

# widths of h, vn, the reciprocal's mantissa and the weights
H_BITS = 16
VN_BITS = 16
RECIPROCAL_BITS = 16
WEIGHT_BITS = 16


def antennas(word, width=16):
    return [(signed(word >> (2 * width * a), width), signed(word >> (2 * width * a + width), width))
            for a in range(4)]


def join(parts, width=16):
    mask = (1 << width) - 1
    word = 0
    for a, (i, q) in enumerate(parts):
        word |= (i & mask) << (2 * width * a) | (q & mask) << (2 * width * a + width)
    return word


def unpack_inverse(word):
    # full Hermitian matrix of (re, im) mantissas in units of 2^-exponent
    exponent, diagonals, pairs = INVERSE.unpack(word)
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for a in range(4):
        matrix[a][a] = (diagonals[a] << INVERSE.pair_shift, 0)
    for (a, b), (re, im) in zip(PAIRS, pairs):
        matrix[a][b] = (re, im)
        matrix[b][a] = (re, -im)
    return matrix, exponent + INVERSE.pair_shift


def align(word_a, word_b, half):
    cos = signed(half, 16)
    sin = signed(half >> 16, 16)
    h = []
    for (ai, aq), (bi, bq) in zip(antennas(word_a), antennas(word_b)):
        re = cos * (ai + bi) + sin * (bq - aq)
        im = cos * (aq + bq) + sin * (ai - bi)
        h.append((sat(rnd(re, 32 - H_BITS), H_BITS), sat(rnd(im, 32 - H_BITS), H_BITS)))
    return h


def magnitude(value):
    return value if value >= 0 else ~value


def normalize(values):
    # block exponent nv so that the largest part lands in 16 bits
    combined = 0
    for value in values:
        combined |= magnitude(value)
    shift = combined.bit_length() - (VN_BITS - 1)
    if shift > 0:
        return [sat(rnd(value, shift), VN_BITS) for value in values], shift
    return [value << -shift for value in values], shift


def rounded_shift(value, shift, width):
    # value / 2^shift rounded, for a shift of either sign, then saturated
    if shift >= 0:
        return sat(rnd(value, shift), width)
    return sat(value << -shift, width)


def inverse_of(x):
    # ceq_recip, or an exactly rounded reciprocal when its mantissa is widened
    if RECIPROCAL_BITS == 16:
        return reciprocal(x)
    exponent = x.bit_length() - 1
    return ((1 << (RECIPROCAL_BITS - 1 + exponent)) + x // 2) // x, exponent


def subcarrier(matrix, exponent, b, word_a, word_b, half):
    h = align(word_a, word_b, half)
    h_fraction = H_BITS - 16
    recip_fraction = RECIPROCAL_BITS - 16
    weight_fraction = WEIGHT_BITS - 16
    vn_fraction = VN_BITS - 16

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
    s_norm = s << left if left >= 0 else s >> -left
    s_exp = nv - exponent - 2 * h_fraction - left

    # x = (b + s) * 2^-frame, below 2^39
    frame = max(s_exp, -38)
    s_term = s_norm >> (frame - s_exp)
    b_term = b << (-16 - frame) if -16 - frame >= 0 else b >> (frame + 16)
    mant, exp = inverse_of(s_term + b_term)

    # weights W = v mant 2^-15, rescaled to a shift in 0..31
    shift_raw = exponent + h_fraction + exp + frame - nv - vn_fraction - 15
    shift = min(max(shift_raw, 0), 31)
    extra = 15 + shift_raw - shift
    weights = [rounded_shift(value * mant, min(extra, 32) + vn_fraction + recip_fraction - weight_fraction,
                             WEIGHT_BITS)
               for value in vn]

    gain_shift = min(max(exp + frame - s_exp - 19, 0), 32) + recip_fraction
    gain = usat(rnd((s_norm >> 18) * mant, gain_shift), 16)

    pairs = [(weights[2 * a], weights[2 * a + 1]) for a in range(4)]
    return join(pairs, WEIGHT_BITS), gain, shift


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
