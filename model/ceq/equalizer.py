from .fixed import rnd, sat, signed
from . import weight
from .weight import antennas

SYMBOLS = 12


def combine(y_word, w_word):
    # sum over antennas of conj(W_a) Y_a, exact
    re = 0
    im = 0
    for (wi, wq), (yi, yq) in zip(antennas(w_word, weight.WEIGHT_BITS), antennas(y_word)):
        re += wi * yi + wq * yq
        im += wi * yq - wq * yi
    return re, im


def beat(y_word, w_word, gain_word, ramp, symbol, chunk):
    shift = ((gain_word >> 16) & 31) + weight.WEIGHT_BITS - 16
    re, im = combine(y_word, w_word)
    xi = sat(rnd(re, shift), 18)
    xq = sat(rnd(im, shift), 18)
    cos = signed(ramp, 16)
    sin = signed(ramp >> 16, 16)
    # Q2.13 output, headroom for the outer 16QAM points
    out_i = sat(rnd(xi * cos - xq * sin, 17), 16)
    out_q = sat(rnd(xi * sin + xq * cos, 17), 16)
    user = (gain_word >> 21) & 63
    unassigned = (gain_word >> 27) & 1
    tag = user | symbol << 6 | unassigned << 10 | (chunk % 32) << 11
    return (out_i & 0xFFFF) | (out_q & 0xFFFF) << 16 | (gain_word & 0xFFFF) << 32 | tag << 48


def chunk_output(words, wgt_words, gain_words, ramps, chunk):
    """Equalizer output of one X(c).

    words: the 12 x 12p data words in stream order; wgt_words, gain_words: the chunk's
    WGT and GAIN words (12p each); ramps: ramp(s) {sin, cos} for s = 0..11; chunk: the
    chunk index in the slot. Returns (tlast, tdata) per output beat in stream order.
    """
    width = len(wgt_words)
    out = []
    for symbol in range(SYMBOLS):
        for k in range(width):
            data = beat(words[symbol * width + k], wgt_words[k], gain_words[k], ramps[symbol], symbol, chunk)
            out.append((int(k == width - 1), data))
    return out
