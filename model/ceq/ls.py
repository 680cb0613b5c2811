from .fixed import rnd, sat, signed

LATENCY = 4


def estimate(word, ref):
    cr, ci = ref
    values = []
    for a in range(4):
        yi = signed(word >> (32 * a), 16)
        yq = signed(word >> (32 * a + 16), 16)
        values.append((sat(rnd(yi * cr + yq * ci, 15), 16), sat(rnd(yq * cr - yi * ci, 15), 16)))
    return values


def estimate_word(word, ref, scheduled):
    if not scheduled:
        return 0
    result = 0
    for a, (i, q) in enumerate(estimate(word, ref)):
        result |= (i & 0xFFFF) << (32 * a) | (q & 0xFFFF) << (32 * a + 16)
    return result
