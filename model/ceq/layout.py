from .fixed import signed

PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


class Layout:
    # shared exponent, four unsigned diagonal mantissas, then re and im of the six upper pairs;
    # a pair mantissa counts in units of 2^-pair_shift of a diagonal mantissa

    def __init__(self, exponent_bits=8, diagonal_bits=14, pair_bits=16, pair_shift=0):
        self.exponent_bits = exponent_bits
        self.diagonal_bits = diagonal_bits
        self.pair_bits = pair_bits
        self.pair_shift = pair_shift

    @property
    def pair_base(self):
        return self.exponent_bits + 4 * self.diagonal_bits

    @property
    def bits(self):
        return self.pair_base + 12 * self.pair_bits

    def pack(self, exponent, diagonals, pairs):
        word = exponent & ((1 << self.exponent_bits) - 1)
        for a, value in enumerate(diagonals):
            word |= value << (self.exponent_bits + self.diagonal_bits * a)
        mask = (1 << self.pair_bits) - 1
        for index, (re, im) in enumerate(pairs):
            position = self.pair_base + 2 * self.pair_bits * index
            word |= (re & mask) << position | (im & mask) << (position + self.pair_bits)
        return word

    def unpack(self, word):
        exponent = word & ((1 << self.exponent_bits) - 1)
        mask = (1 << self.diagonal_bits) - 1
        diagonals = [(word >> (self.exponent_bits + self.diagonal_bits * a)) & mask for a in range(4)]
        pairs = []
        for index in range(6):
            position = self.pair_base + 2 * self.pair_bits * index
            pairs.append((signed(word >> position, self.pair_bits),
                          signed(word >> (position + self.pair_bits), self.pair_bits)))
        return exponent, diagonals, pairs


COVARIANCE = Layout(pair_shift=1)
INVERSE = Layout()
