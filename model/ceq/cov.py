from .fixed import rnd, sat, usat, signed
from .layout import PAIRS, COVARIANCE
from .noise_gain import table_value

FIELD_BITS = 36
FIELDS_PER_WORD = 7

# E is the smallest with D + L < MANTISSA_LIMIT 2^E, and the loading is at least 2^(E + FLOOR_SHIFT).
# The limit stays 16 below 2^14, so that a diagonal with its loading still rounds into 14 bits.
MANTISSA_LIMIT = 16368
FLOOR_SHIFT = 3


def components(word):
    return [(signed(word >> (32 * a), 16), signed(word >> (32 * a + 16), 16)) for a in range(4)]


def residual(ls, smoothed):
    ls_parts = components(ls)
    smoothed_parts = components(smoothed)
    return [(sat(ls_parts[a][0] - smoothed_parts[a][0], 16), sat(ls_parts[a][1] - smoothed_parts[a][1], 16))
            for a in range(4)]


def outer_product(e):
    values = [e[a][0] * e[a][0] + e[a][1] * e[a][1] for a in range(4)]
    for a, b in PAIRS:
        values.append(e[a][0] * e[b][0] + e[a][1] * e[b][1])
        values.append(e[a][1] * e[b][0] - e[a][0] * e[b][1])
    return values


def prb_sum(records):
    total = [0] * 16
    for record in records:
        for index, value in enumerate(outer_product(residual(record["ls"], record["smoothed"]))):
            total[index] += value
    return total


def partial_words(values):
    # fields 0..6 and 7..13 go to addresses 2p and 2p+1, fields 14 and 15 to the final address
    mask = (1 << FIELD_BITS) - 1
    words = [0, 0, 0]
    for index, value in enumerate(values):
        word, slot = divmod(index, FIELDS_PER_WORD)
        words[word] |= (value & mask) << (FIELD_BITS * slot)
    return words


def exponent(total, load):
    largest = max(total[:4]) + load
    shift = 0
    while largest >= MANTISSA_LIMIT << shift:
        shift += 1
    return shift


def loading(total, load):
    return max(load, 1 << (exponent(total, load) + FLOOR_SHIFT))


def scaled(value, shift):
    return rnd(value, shift) if shift >= 0 else value << -shift


def final_word(total, load):
    shift = exponent(total, load)
    lam = loading(total, load)
    layout = COVARIANCE
    diagonals = [usat(rnd(total[a] + lam, shift), layout.diagonal_bits) for a in range(4)]
    parts = [sat(scaled(value, shift - layout.pair_shift), layout.pair_bits) for value in total[4:]]
    pairs = [(parts[2 * index], parts[2 * index + 1]) for index in range(6)]
    return layout.pack(shift, diagonals, pairs)


def prb_information(records):
    first = records[0]
    if not first["scheduled"]:
        return {"scheduled": 0, "user": 0, "window_class": 0, "left": 0, "right": 0, "b": 0}
    left = 1 if first["segment_start"] else 0
    right = 1 if records[-1]["segment_end"] else 0
    window_class = first["window_class"]
    return {
        "scheduled": 1,
        "user": first["user"],
        "window_class": window_class,
        "left": left,
        "right": right,
        "b": table_value(window_class, left, right),
    }


def chunk_covariance(symbol_a, symbol_b, load):
    """Covariance unit for one chunk.

    symbol_a, symbol_b: one record per subcarrier (12p each), dicts with the keys
    ls, smoothed (128-bit words), scheduled, user, window_class, segment_start, segment_end.
    load: the LOAD register. Returns (finals, information): p final covariance words
    (256-bit ints, COV layout) and p PRB information dicts (scheduled, user, window_class,
    left, right, b).
    """
    prbs = len(symbol_b) // 12
    finals = []
    information = []
    for prb in range(prbs):
        first = 12 * prb
        part_a = prb_sum(symbol_a[first:first + 12])
        part_b = prb_sum(symbol_b[first:first + 12])
        total = [x + y for x, y in zip(part_a, part_b)]
        finals.append(final_word(total, load))
        information.append(prb_information(symbol_b[first:first + 12]))
    return finals, information
