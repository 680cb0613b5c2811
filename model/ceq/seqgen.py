from .sincos import sincos

SUBCARRIERS = 12
CHUNK_PRBS = 10
SHIFT_PHASE = [(4096 * k + 6) // 12 for k in range(16)]
CODE_PHASE = [(512 * value) & 4095 for value in (-3, -1, 1, 3)]
LATENCY = 5


def zc_phase(user, n):
    # contract definition, used to check the recursion on legal tables
    nzc = user['nzc']
    m = n % nzc
    p = user['root'] * m * (m + 1) % (2 * nzc)
    zc12 = (p * user['rzc'] >> 16) & 4095
    return (SHIFT_PHASE[user['shift'] * n % 12] - zc12) & 4095


def base_phase(user, n):
    code = (user['word1'] >> (2 * n)) & 3
    return (CODE_PHASE[code] + SHIFT_PHASE[user['shift'] * n % 12]) & 4095


def reference(user, n):
    if user['count'] <= 2:
        phase = base_phase(user, n)
    else:
        phase = zc_phase(user, n)
    return sincos(phase >> 2)


def modular_add(a, b, modulus):
    total = a + b
    if total >= modulus:
        total -= modulus
    return total & 0x7FFF


def root_step(user):
    # 2q mod 2 Nzc, the recursion's increment and d(0), for every q that the field holds
    # (with Nzc = 0 the design adds 2q unreduced, modulo 2^15)
    modulus = 2 * user['nzc']
    return 2 * user['root'] % modulus if modulus else 2 * user['root']


class Scan:
    # user scan and recursion state of one slot, carried from chunk to chunk

    def __init__(self, users):
        self.users = users
        self.next_prb = 0
        self.index = -1
        self.user = None
        self.end = 0
        self.phase_state = 0
        self.step_state = 0
        self.shift_state = 0
        self.count = 0

    def copy(self):
        other = Scan(self.users)
        other.__dict__.update(self.__dict__)
        return other

    def resolve(self, prb):
        while prb >= self.end and self.index + 1 < len(self.users):
            self.index += 1
            self.user = self.users[self.index]
            self.end = self.user['first'] + self.user['count']
            self.phase_state = 0
            self.step_state = root_step(self.user)
            self.shift_state = 0
            # code index of the PRB at which the scan reaches the user, n = 12 (prb - first)
            self.count = 12 * (prb - self.user['first']) if prb > self.user['first'] else 0

    def owns(self, prb):
        return self.user is not None and self.user['first'] <= prb < self.end

    def phase(self):
        user = self.user
        shift = SHIFT_PHASE[self.shift_state]
        if user['count'] <= 2:
            code = ((user['word1'] & (1 << 48) - 1) >> (2 * self.count)) & 3
            return (CODE_PHASE[code] + shift) & 4095
        zc12 = (self.phase_state * user['rzc'] >> 16) & 4095
        return (shift - zc12) & 4095

    def step(self):
        user = self.user
        modulus = 2 * user['nzc']
        self.phase_state = modular_add(self.phase_state, self.step_state, modulus)
        self.step_state = modular_add(self.step_state, root_step(user), modulus)
        shift = self.shift_state + user['shift']
        if shift >= 12:
            shift -= 12
        self.shift_state = shift & 15
        self.count = (self.count + 1) & 31


def chunk_references(scan, prbs):
    """Reference of every subcarrier of one D(c) chunk.

    Returns two lists (symbols A and B) of 12 * prbs entries
    (scheduled, user, window_class, cos, sin). Unscheduled entries are (0, 0, 0, 0, 0).
    The scan state is restored for symbol B and left after the chunk for the next one.
    """
    first_prb = scan.next_prb
    saved = scan.copy()
    symbols = []
    for symbol in range(2):
        if symbol:
            scan.__dict__.update(saved.copy().__dict__)
        entries = []
        for k in range(SUBCARRIERS * prbs):
            prb = first_prb + k // SUBCARRIERS
            if k % SUBCARRIERS == 0:
                scan.resolve(prb)
            if scan.owns(prb):
                cos, sin = sincos(scan.phase() >> 2)
                entries.append((1, scan.index, scan.user['window'], cos, sin))
                scan.step()
            else:
                entries.append((0, 0, 0, 0, 0))
        symbols.append(entries)
    scan.next_prb = first_prb + prbs
    return symbols
