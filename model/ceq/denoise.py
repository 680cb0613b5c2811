from .fixed import rnd, sat, signed
from . import seqgen, ls

SUBCARRIERS = 12
# Q0.4 taps (c0, c1, c2) by window class
COEFFICIENT_SHIFT = 4
COEFFICIENTS = ((4, 4, 2), (6, 4, 1), (8, 4, 0), (12, 2, 0))


def smooth_value(values, k, start, end, window):
    c0, c1, c2 = COEFFICIENTS[window]
    total = 0
    centre = c0
    for distance, coefficient in ((1, c1), (2, c2)):
        for neighbour in (k - distance, k + distance):
            if start <= neighbour < end:
                total += coefficient * values[neighbour]
            else:
                centre += coefficient
    return sat(rnd(total + centre * values[k], COEFFICIENT_SHIFT), 16)


def smooth(raw, segments, window):
    """raw: per subcarrier four (I, Q) pairs; segments: (start, end) runs of one user;
    window: class per subcarrier. Subcarriers outside every segment give zero."""
    result = [[(0, 0)] * 4 for _ in raw]
    for start, end in segments:
        for k in range(start, end):
            result[k] = [
                tuple(smooth_value([raw[n][a][part] for n in range(len(raw))], k, start, end, window[k])
                      for part in range(2))
                for a in range(4)
            ]
    return result


def split_word(word):
    return [(signed(word >> (32 * a), 16), signed(word >> (32 * a + 16), 16)) for a in range(4)]


def join_word(antennas):
    word = 0
    for a, (i, q) in enumerate(antennas):
        word |= (i & 0xFFFF) << (32 * a) | (q & 0xFFFF) << (32 * a + 16)
    return word


def segments_of(owners):
    segments = []
    k = 0
    while k < len(owners):
        if owners[k] is None:
            k += 1
            continue
        start = k
        while k < len(owners) and owners[k] == owners[start]:
            k += 1
        segments.append((start, k))
    return segments


def chunk_records(words, scan, prbs):
    """Front end for one D(c) chunk.

    words: the 24 * prbs input words of D(c), symbol A then symbol B.
    scan: seqgen.Scan of the slot (state carried across chunks).
    prbs: PRB count of the chunk.
    Returns [symbol_a, symbol_b], each 12 * prbs dicts with the keys ls, smoothed
    (128-bit words), scheduled, user, window_class, segment_start, segment_end.
    """
    width = SUBCARRIERS * prbs
    references = seqgen.chunk_references(scan, prbs)
    owners = [entry[1] if entry[0] else None for entry in references[0]]
    segments = segments_of(owners)
    starts = {start for start, _ in segments}
    ends = {end - 1 for _, end in segments}
    window = [entry[2] for entry in references[0]]
    symbols = []
    for symbol in range(2):
        entries = references[symbol]
        raw = [ls.estimate(words[symbol * width + k], (entries[k][3], entries[k][4]))
               if entries[k][0] else [(0, 0)] * 4 for k in range(width)]
        smoothed = smooth(raw, segments, window)
        records = []
        for k in range(width):
            records.append({
                'ls': join_word(raw[k]),
                'smoothed': join_word(smoothed[k]),
                'scheduled': entries[k][0],
                'user': entries[k][1],
                'window_class': entries[k][2],
                'segment_start': int(k in starts),
                'segment_end': int(k in ends),
            })
        symbols.append(records)
    return symbols
