from .fixed import signed
from . import seqgen, denoise, cov, doppler, inverse, weight, equalizer

ADDRESS_SLOT = 0x010
ADDRESS_LOAD = 0x01C
ADDRESS_USER = 0x800
LOAD_RESET = 0x000100
CHUNK_PRBS = 10
SUBCARRIERS = 12
DATA_SYMBOLS = 12
MAX_PRBS = 1092
MAX_USERS = 64


def pack_user(first, count, window, shift, nzc=0, root=0, rzc=0, base=None):
    word0 = first | count << 11 | window << 22 | shift << 24 | nzc << 28 | root << 42
    if count <= 2:
        word1 = 0
        for index, code in enumerate(base):
            word1 |= code << (2 * index)
    else:
        word1 = rzc
    return word0, word1


def unpack_user(word0, word1):
    return {
        'first': word0 & 0x7FF,
        'count': (word0 >> 11) & 0x7FF,
        'window': (word0 >> 22) & 3,
        'shift': (word0 >> 24) & 15,
        'nzc': (word0 >> 28) & 0x3FFF,
        'root': (word0 >> 42) & 0x3FFF,
        'word1': word1,
        'rzc': word1 & 0xFFFFFF,
    }


def chunk_prbs(prbs):
    chunks = -(-prbs // CHUNK_PRBS)
    return [CHUNK_PRBS] * (chunks - 1) + [prbs - CHUNK_PRBS * (chunks - 1)]


def stream_order(chunks):
    order = [('D', 0)]
    for c in range(1, chunks):
        order += [('D', c), ('X', c - 1)]
    order.append(('X', chunks - 1))
    return order


def slot_beats(prbs):
    return 14 * SUBCARRIERS * prbs


def user_writes(table):
    writes = []
    for index, (word0, word1) in enumerate(table):
        for offset, word in ((0, word0), (8, word1)):
            address = ADDRESS_USER + 16 * index + offset
            writes.append((address, word & 0xFFFFFFFF))
            writes.append((address + 4, word >> 32))
    return writes


def slot_word(prbs, users):
    return prbs | users << 16


class Slot:

    def __init__(self, prbs, users, load, keep):
        self.prbs = prbs
        self.users = users
        self.load = load
        self.keep = keep
        self.chunks = chunk_prbs(prbs)
        self.scan = seqgen.Scan(users)
        self.state = {}

    def estimate(self, c, words):
        symbol_a, symbol_b = denoise.chunk_records(words, self.scan, self.chunks[c])
        finals, information = cov.chunk_covariance(symbol_a, symbol_b, self.load)
        phasors = doppler.chunk_doppler(symbol_a, symbol_b)
        inverses = [inverse.invert(final) if info['scheduled'] else None
                    for final, info in zip(finals, information)]
        weights, gains = weight.chunk_weights(inverses, [record['smoothed'] for record in symbol_a],
                                              [record['smoothed'] for record in symbol_b],
                                              phasors[DATA_SYMBOLS], information)
        self.state[c] = {
            'symbol_a': symbol_a, 'symbol_b': symbol_b, 'finals': finals, 'information': information,
            'phasors': phasors, 'inverses': inverses, 'weights': weights, 'gains': gains,
        }

    def equalize(self, c, words):
        state = self.state[c] if self.keep else self.state.pop(c)
        return equalizer.chunk_output(words, state['weights'], state['gains'],
                                      state['phasors'][:DATA_SYMBOLS], c)


class Ceq:

    def __init__(self, keep=False):
        self.load = LOAD_RESET
        self.table = [0] * 128
        self.staging = 0
        self.armed = []
        self.keep = keep
        self.slots = []

    def write(self, address, data):
        # the table and LOAD are copied when SLOT arms a slot
        if address == ADDRESS_LOAD:
            self.load = data & 0xFFFFFF
        elif ADDRESS_USER <= address < ADDRESS_USER + 0x400:
            offset = address - ADDRESS_USER
            word = offset // 8
            if offset & 4:
                self.table[word] = (data << 32) | self.staging
            else:
                self.staging = data
        elif address == ADDRESS_SLOT:
            prbs = data & 0x7FF
            count = (data >> 16) & 0x7F
            if 1 <= prbs <= MAX_PRBS and count <= MAX_USERS:
                users = [unpack_user(self.table[2 * u], self.table[2 * u + 1]) for u in range(count)]
                self.armed.append((prbs, users, self.load))

    def run(self, beats):
        out = []
        position = 0
        while position < len(beats):
            if not self.armed:
                raise ValueError('input beats with no slot armed')
            prbs, users, load = self.armed.pop(0)
            slot = Slot(prbs, users, load, self.keep)
            self.slots.append(slot)
            if beats[position][0] != 1:
                raise ValueError('slot does not start with tuser')
            for kind, c in stream_order(len(slot.chunks)):
                width = SUBCARRIERS * slot.chunks[c]
                count = width * (2 if kind == 'D' else DATA_SYMBOLS)
                words = [data for _, _, data in beats[position:position + count]]
                position += count
                if kind == 'D':
                    slot.estimate(c, words)
                else:
                    out += slot.equalize(c, words)
        return out


def join_word(antennas):
    word = 0
    for a, (i, q) in enumerate(antennas):
        word |= (i & 0xFFFF) << (32 * a) | (q & 0xFFFF) << (32 * a + 16)
    return word
