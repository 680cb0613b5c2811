from .fixed import rnd, sat, usat
from .layout import COVARIANCE, INVERSE
from .recip import reciprocal, LATENCY as RECIP_LATENCY

MANTISSA_BITS = 18
EXPONENT_MIN = -512
EXPONENT_MAX = 511

# operands a, b and c come through one read port in consecutive steps, then two multiplier passes
# (real, imaginary), align, add and two normalize stages
OP_LATENCY = 9
PORT_STEPS = 3
# fix stage, reciprocal pipeline, write of RT
RECIP_STEPS = 2 + RECIP_LATENCY

ZERO = (0, 0, EXPONENT_MIN)
ONE = (1 << 16, 0, -16)

# file entries
D0, D1, D2, D3 = 0, 1, 2, 3
E01, E02, E03, E12, E13, E23 = 4, 5, 6, 7, 8, 9
U01, U02, U03, U12, U13, U23 = 10, 11, 12, 13, 14, 15
RT, T = 16, 17
C_ZERO, C_ONE = 30, 31
ENTRIES = 18

OFF_DIAGONAL = [E01, E02, E03, E12, E13, E23]


def op(dst, c, factors, real=False, clamp_zero=False):
    # dst = c + a b, factors (a, b, conj_a, conj_b, negate)
    return ['op', None, dst, c, factors, real, clamp_zero]


def term(a, b, conj_a=False, conj_b=False, negate=False):
    return (a, b, conj_a, conj_b, negate)


def pivot_fix(d):
    return [['fix', None, d]]


def pivot_inverse(d):
    return [op(T, C_ONE, term(d, RT, negate=True), real=True, clamp_zero=True),
            op(d, RT, term(RT, T), real=True)]


def sequence():
    items = [['load', None]]

    # column 0
    items += pivot_fix(D0)
    items += pivot_inverse(D0)
    items += [op(U01, C_ZERO, term(E01, D0)),
              op(U02, C_ZERO, term(E02, D0)),
              op(U03, C_ZERO, term(E03, D0))]

    # column 1
    items += [op(D1, D1, term(E01, U01, conj_a=True, negate=True), real=True)]
    items += pivot_fix(D1)
    items += [op(E12, E12, term(E01, U02, conj_a=True, negate=True)),
              op(E13, E13, term(E01, U03, conj_a=True, negate=True)),
              op(D2, D2, term(E02, U02, conj_a=True, negate=True), real=True),
              op(E23, E23, term(E02, U03, conj_a=True, negate=True)),
              op(D3, D3, term(E03, U03, conj_a=True, negate=True), real=True)]
    items += pivot_inverse(D1)
    items += [op(U12, C_ZERO, term(E12, D1)),
              op(U13, C_ZERO, term(E13, D1))]

    # column 2
    items += [op(D2, D2, term(E12, U12, conj_a=True, negate=True), real=True)]
    items += pivot_fix(D2)
    items += [op(E23, E23, term(E12, U13, conj_a=True, negate=True)),
              op(D3, D3, term(E13, U13, conj_a=True, negate=True), real=True)]
    items += pivot_inverse(D2)
    items += [op(U23, C_ZERO, term(E23, D2))]

    # column 3
    items += [op(D3, D3, term(E23, U23, conj_a=True, negate=True), real=True)]
    items += pivot_fix(D3)
    items += pivot_inverse(D3)

    # inverse, rows 2 to 0
    items += [op(E23, C_ZERO, term(U23, D3, negate=True)),
              op(E13, C_ZERO, term(U13, D3, negate=True)),
              op(E03, C_ZERO, term(U03, D3, negate=True)),
              op(D2, D2, term(U23, E23, conj_b=True, negate=True), real=True),
              op(E13, E13, term(U12, E23, negate=True)),
              op(E03, E03, term(U02, E23, negate=True)),
              op(E12, C_ZERO, term(U13, E23, conj_b=True, negate=True)),
              op(E02, C_ZERO, term(U03, E23, conj_b=True, negate=True)),
              op(E03, E03, term(U01, E13, negate=True)),
              op(E12, E12, term(U12, D2, negate=True)),
              op(E02, E02, term(U02, D2, negate=True)),
              op(D1, D1, term(U13, E13, conj_b=True, negate=True), real=True),
              op(E01, C_ZERO, term(U03, E13, conj_b=True, negate=True)),
              op(D0, D0, term(U03, E03, conj_b=True, negate=True), real=True),
              op(D1, D1, term(U12, E12, conj_b=True, negate=True), real=True),
              op(E01, E01, term(U02, E12, conj_b=True, negate=True)),
              op(E02, E02, term(U01, E12, negate=True)),
              op(E01, E01, term(U01, D1, negate=True)),
              op(D0, D0, term(U02, E02, conj_b=True, negate=True), real=True),
              op(D0, D0, term(U01, E01, conj_b=True, negate=True), real=True)]

    # output word
    items += [['scale', None]]
    # one part a step: real parts of the diagonal, then real and imaginary part of each pair
    items += [['convert', None, entry, 0] for entry in [D0, D1, D2, D3]]
    items += [['convert', None, entry, part] for entry in OFF_DIAGONAL for part in (0, 1)]
    return items


def build_program():
    # each item at the first step where its operands are written and the read port is free;
    # an operation reads a in its issue step, b one step later and c two steps later
    ready = {index: 0 for index in range(ENTRIES)}
    ready[C_ZERO] = ready[C_ONE] = 0
    port = set()
    program = []
    step = 0
    fix_step = 0
    for item in sequence():
        kind = item[0]
        if kind == 'load':
            step = 2
            for index in range(ENTRIES):
                ready[index] = 3
        elif kind == 'op':
            _, _, dst, c, factors, _, _ = item
            step = max(step + 1, ready[factors[0]], ready[factors[1]] - 1, ready[c] - 2)
            while any(slot in port for slot in range(step, step + PORT_STEPS)):
                step += 1
            port.update(range(step, step + PORT_STEPS))
            ready[dst] = step + OP_LATENCY
        elif kind == 'fix':
            # a fix uses no read port, so it does not hold up the operations behind it
            fix_step = max(fix_step, ready[item[2]])
            ready[RT] = fix_step + RECIP_STEPS
            item[1] = fix_step
            program.append(tuple(item))
            continue
        elif kind == 'scale':
            step = max([step] + [ready[index] for index in (D0, D1, D2, D3)])
        elif kind == 'convert':
            step = max(step + 1, ready[item[2]])
            while step in port:
                step += 1
            port.add(step)
        item[1] = step
        program.append(tuple(item))
    return program


PROGRAM = build_program()


def significant_bits(value):
    return value.bit_length() if value >= 0 else (~value).bit_length()


def normalize(real, imaginary, exponent):
    if real == 0 and imaginary == 0:
        return ZERO
    shift = max(significant_bits(real), significant_bits(imaginary)) - (MANTISSA_BITS - 1)
    if shift > 0:
        real = sat(rnd(real, shift), MANTISSA_BITS)
        imaginary = sat(rnd(imaginary, shift), MANTISSA_BITS)
    else:
        real <<= -shift
        imaginary <<= -shift
    exponent += shift
    if exponent < EXPONENT_MIN:
        return ZERO
    return real, imaginary, min(exponent, EXPONENT_MAX)


def product(a, b, conj_a, conj_b):
    ar, ai, ae = a
    br, bi, be = b
    p1, p2, p3, p4 = ar * br, ai * bi, ar * bi, ai * br
    if conj_a == conj_b:
        real = p1 - p2
    else:
        real = p1 + p2
    if not conj_a and not conj_b:
        imaginary = p3 + p4
    elif conj_b and not conj_a:
        imaginary = p4 - p3
    elif conj_a and not conj_b:
        imaginary = p3 - p4
    else:
        imaginary = -(p3 + p4)
    return real, imaginary, ae + be


def fused(c, products, real_only):
    c_shift = MANTISSA_BITS + 1
    terms = []
    cr, ci, ce = c
    terms.append((cr << c_shift, ci << c_shift, ce - c_shift))
    terms += products
    live = [t for t in terms if t[0] != 0 or t[1] != 0]
    if not live:
        return ZERO
    top = max(t[2] for t in live)
    real = imaginary = 0
    for tr, ti, te in live:
        shift = min(top - te, 63)
        real += tr >> shift
        imaginary += ti >> shift
    if real_only:
        imaginary = 0
    return normalize(real, imaginary, top)


def to_fixed(mantissa, shift, width, unsigned=False):
    # mantissa * 2^-shift, rounded, saturated
    if shift > 0:
        value = rnd(mantissa, min(shift, 31))
    else:
        value = mantissa << min(-shift, 20)
    return usat(value, width) if unsigned else sat(value, width)


def entry(real, imaginary, exponent):
    # a field wider than the engine's mantissas is rounded to them
    if max(significant_bits(real), significant_bits(imaginary)) >= MANTISSA_BITS:
        return normalize(real, imaginary, exponent)
    return (real, imaginary, exponent) if real or imaginary else ZERO


def load(word, offset):
    registers = [ZERO] * ENTRIES
    _, diagonals, pairs = COVARIANCE.unpack(word)
    for index, value in enumerate(diagonals):
        registers[index] = entry(value, 0, -offset)
    for index, (real, imaginary) in enumerate(pairs):
        registers[E01 + index] = entry(real, imaginary, -offset - COVARIANCE.pair_shift)
    return registers


def read(registers, index):
    if index == C_ZERO:
        return ZERO
    if index == C_ONE:
        return ONE
    return registers[index]


def run(word, trace=None):
    # a wider diagonal field enters at the scale of a 14-bit one, which the pivot's 40-bit argument holds
    offset = COVARIANCE.diagonal_bits - 14
    registers = load(word, offset)
    exponent_in = (word & ((1 << COVARIANCE.exponent_bits) - 1)) + offset
    clamped = False
    scale = 0
    fields = {}
    for entry in sorted(PROGRAM[1:], key=lambda item: item[1]):
        kind = entry[0]
        if kind == 'fix':
            mantissa, _, exponent = registers[entry[2]]
            x = to_fixed(mantissa, -(exponent + 16), 40)
            clamped = x <= 0
            inverse_mantissa, inverse_exponent = reciprocal(x)
            registers[RT] = (inverse_mantissa, 0, 1 - inverse_exponent)
            if trace is not None:
                trace.append(('fix', entry[2], x))
        elif kind == 'op':
            _, step, dst, c, factors, real_only, clamp_zero = entry
            a, b, conj_a, conj_b, negate = factors
            pr, pi, pe = product(read(registers, a), read(registers, b), conj_a, conj_b)
            if negate:
                pr, pi = -pr, -pi
            result = fused(read(registers, c), [(pr, pi, pe)], real_only)
            if clamp_zero and clamped:
                result = ZERO
            registers[dst] = result
            if trace is not None:
                trace.append(('op', step, dst, result))
        elif kind == 'scale':
            top = max(registers[index][2] for index in (D0, D1, D2, D3))
            scale_raw = exponent_in + INVERSE.diagonal_bits + 1 - MANTISSA_BITS - top
            scale = max(0, min((1 << INVERSE.exponent_bits) - 1, scale_raw))
        elif kind == 'convert':
            index, part = entry[2], entry[3]
            mantissa = registers[index][part]
            shift = exponent_in - scale - registers[index][2]
            if index < 4:
                fields[index, part] = to_fixed(mantissa, shift, INVERSE.diagonal_bits, unsigned=True)
            else:
                fields[index, part] = to_fixed(mantissa, shift - INVERSE.pair_shift, INVERSE.pair_bits)
    diagonals = [fields[index, 0] for index in range(4)]
    pairs = [(fields[E01 + index, 0], fields[E01 + index, 1]) for index in range(6)]
    return INVERSE.pack(scale, diagonals, pairs)


def invert(word):
    return run(word)
