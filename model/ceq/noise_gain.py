import sys

# denoiser taps in sixteenths (c0, c1, c2) by window class
TAPS = (
    (4, 4, 2),
    (6, 4, 1),
    (8, 4, 0),
    (12, 2, 0),
)
UNITY = 16


def subcarrier_gain(window_class, dropped):
    c0, c1, c2 = TAPS[window_class]
    neighbours = {-2: c2, -1: c1, 1: c1, 2: c2}
    centre = c0 + sum(neighbours[offset] for offset in dropped)
    kept = sum(weight * weight for offset, weight in neighbours.items() if offset not in dropped)
    return (UNITY - centre) ** 2 + kept


def prb_gain(window_class, left, right):
    total = 0
    for index in range(12):
        dropped = set()
        if left and index < 2:
            dropped |= {offset for offset in (-2, -1) if index + offset < 0}
        if right and index > 9:
            dropped |= {offset for offset in (1, 2) if index + offset > 11}
        total += subcarrier_gain(window_class, dropped)
    return 2 * total


def table_value(window_class, left, right):
    # b = 1/G in Q0.16 with G in units of 2^-8, rounded half up
    numerator = 65536 * UNITY * UNITY
    denominator = prb_gain(window_class, left, right)
    return (2 * numerator + denominator) // (2 * denominator)


def table():
    return [[[table_value(c, l, r) for r in (0, 1)] for l in (0, 1)] for c in range(4)]


def main():
    for window_class in range(4):
        for left in (0, 1):
            for right in (0, 1):
                value = table_value(window_class, left, right)
                sys.stdout.write("%d %d %d %d 0x%04x\n" % (window_class, left, right, value, value))


if __name__ == "__main__":
    main()
