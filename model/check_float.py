#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
from gen_vectors import SlotPlan, User, Interferer
from ceq import top, cov, inverse, layout, noise_gain
from ceq import weight as weight_unit
from ceq.fixed import signed

SLOT_SYMBOLS = gen_vectors.DATA_SYMBOLS

# bounds of the arithmetic check
WEIGHT_FLOOR = 2.0 ** -11
WEIGHT_PER_CONDITION = 2.0 ** -13
GAIN_FLOOR = 2.0 ** -15
OUTPUT_LSB = 2.0

# bounds against the unquantized solution
SINR_LOSS_DB = 0.25
EXAMPLE_GAIN = 100.0 / 101.0
EXAMPLE_TOLERANCE = 0.005


def complex_parts(word, width=16):
    return numpy.array([complex(i, q) for i, q in weight_unit.antennas(word, width)])


def phasor(word):
    return complex(signed(word, 16), signed(word >> 16, 16)) / 32768.0


def clip(value):
    return complex(min(32767.0, max(-32768.0, value.real)), min(32767.0, max(-32768.0, value.imag)))


def round_away(value):
    return math.copysign(math.floor(abs(value) + 0.5), value)


def word_matrix(word, form, sign):
    # the matrix that a covariance (sign 1) or inverse word (sign -1) holds
    exponent, diagonals, pairs = form.unpack(word)
    matrix = numpy.diag(numpy.array(diagonals, dtype=complex))
    for (a, b), (re, im) in zip(layout.PAIRS, pairs):
        matrix[a][b] = complex(re, im) * 2.0 ** -form.pair_shift
        matrix[b][a] = matrix[a][b].conjugate()
    return matrix * 2.0 ** (sign * exponent)


def stored_matrix(word):
    return word_matrix(word, layout.COVARIANCE, 1)


def engine_inverse(word, bits=16):
    # the engine's own result, converted into fields wide enough to hold its mantissas
    form = layout.INVERSE
    form.diagonal_bits += bits
    form.pair_bits += bits
    try:
        return word_matrix(inverse.invert(word), form, -1)
    finally:
        form.diagonal_bits -= bits
        form.pair_bits -= bits


def relative_error(value, reference):
    return numpy.linalg.norm(value - reference) / numpy.linalg.norm(reference)


def residual_sum(records):
    total = numpy.zeros((4, 4), dtype=complex)
    for record in records:
        e = numpy.array([complex(i, q) for i, q in cov.residual(record['ls'], record['smoothed'])])
        total += numpy.outer(e, e.conj())
    return total


def mmse(covariance, h, b):
    v = numpy.linalg.solve(covariance, h)
    s = float(numpy.vdot(h, v).real)
    return v / (b + s), s / (b + s), s


class Statistics:

    def __init__(self, name):
        self.name = name
        self.count = 0
        self.outputs = 0
        self.clipped = 0
        self.weight = 0.0
        self.weight_margin = 0.0
        self.gain = 0.0
        self.gain_margin = 0.0
        self.output = 0.0
        self.loss = 0.0
        self.gains = []
        self.errors = []
        self.failures = []

    def fail(self, text):
        if len(self.failures) < 5:
            self.failures.append(text)

    def line(self):
        return '%-9s %6d %7d %7d %9.2e %7.3f %9.2e %7.3f %7.3f %7.3f  %s' % (
            self.name, self.count, self.outputs, self.clipped, self.weight, self.weight_margin, self.gain,
            self.gain_margin, self.output, self.loss, 'FAIL' if self.failures else 'ok')


def check_chunk(slot, c, state, data, produced, stats):
    width = top.SUBCARRIERS * slot.chunks[c]
    symbol_a, symbol_b = state['symbol_a'], state['symbol_b']
    half_model = phasor(state['phasors'][top.DATA_SYMBOLS])
    ramps = [phasor(word) for word in state['phasors'][:top.DATA_SYMBOLS]]

    # unquantized doppler angle from the same estimates
    correlation = 0j
    for record_a, record_b in zip(symbol_a, symbol_b):
        if record_b['scheduled']:
            correlation += numpy.vdot(complex_parts(record_a['smoothed']), complex_parts(record_b['smoothed']))
    theta = math.atan2(correlation.imag, correlation.real) if correlation != 0 else 0.0
    half_exact = complex(math.cos(theta / 2), math.sin(theta / 2))

    for p, info in enumerate(state['information']):
        if not info['scheduled']:
            continue
        span = range(top.SUBCARRIERS * p, top.SUBCARRIERS * (p + 1))

        # covariance as stored and unquantized, with the same loading
        stored = stored_matrix(state['finals'][p])
        condition = numpy.linalg.cond(stored)
        total = residual_sum([symbol_a[k] for k in span] + [symbol_b[k] for k in span])
        diagonal = [int(round(total[a][a].real)) for a in range(4)]
        exact = total + cov.loading(diagonal, slot.load) * numpy.eye(4)
        if stats.measure_errors:
            exact_inverse = numpy.linalg.inv(exact)
            stored_inverse = numpy.linalg.inv(stored)
            engine = engine_inverse(state['finals'][p])
            word = word_matrix(state['inverses'][p], layout.INVERSE, -1)
            stats.errors.append((relative_error(stored_inverse, exact_inverse), relative_error(engine, stored_inverse),
                                 relative_error(word, engine), condition))
        b_table = info['b'] / 65536.0
        b_exact = 2.0 ** 24 / noise_gain.prb_gain(info['window_class'], info['left'], info['right'])

        for k in span:
            a_values = complex_parts(symbol_a[k]['smoothed'])
            b_values = complex_parts(symbol_b[k]['smoothed'])
            aligned = a_values * half_model + b_values * half_model.conjugate()
            h_model = numpy.array([clip(complex(round_away(x.real / 2), round_away(x.imag / 2))) for x in aligned])
            h_exact = numpy.array([clip(x) for x in (a_values * half_exact + b_values * half_exact.conjugate()) / 2])
            weight, gain, _ = mmse(stored, h_model, b_table)
            best, _, s_exact = mmse(exact, h_exact, b_exact)

            gain_word = state['gains'][k]
            shift = (gain_word >> 16) & 31
            model_weight = complex_parts(state['weights'][k], weight_unit.WEIGHT_BITS) * 2.0 ** -(shift + weight_unit.WEIGHT_BITS - 1)
            model_gain = (gain_word & 0xFFFF) / 65536.0
            stats.count += 1
            stats.gains.append(model_gain)
            where = 'chunk %d prb %d k %d' % (c, p, k)

            # arithmetic against the float solution on the same inputs
            norm = numpy.linalg.norm(weight)
            bound = WEIGHT_FLOOR + WEIGHT_PER_CONDITION * condition
            weight_error = numpy.linalg.norm(model_weight - weight) / norm if norm > 0 else float(numpy.linalg.norm(model_weight) > 0)
            gain_error = abs(model_gain - gain)
            stats.weight = max(stats.weight, weight_error)
            stats.weight_margin = max(stats.weight_margin, weight_error / bound)
            stats.gain = max(stats.gain, gain_error)
            stats.gain_margin = max(stats.gain_margin, gain_error / (bound + GAIN_FLOOR))
            if weight_error > bound:
                stats.fail('%s weight error %.2e, bound %.2e' % (where, weight_error, bound))
            if gain_error > bound + GAIN_FLOOR:
                stats.fail('%s gain %.5f, float %.5f' % (where, model_gain, gain))

            # loss against the unquantized solution
            if s_exact > 0:
                power = float(numpy.vdot(model_weight, exact @ model_weight).real) * b_exact
                achieved = abs(numpy.vdot(model_weight, h_exact)) ** 2 / power if power > 0 else 0.0
                loss = 10 * math.log10(s_exact / b_exact / achieved) if achieved > 0 else 99.0
                stats.loss = max(stats.loss, loss)
                if loss > SINR_LOSS_DB:
                    stats.fail('%s sinr loss %.3f dB' % (where, loss))

            # equalized output of every data symbol
            for symbol in range(top.DATA_SYMBOLS):
                index = symbol * width + k
                y = complex_parts(data[index])
                # the combined value is held to 18 bits at the Q15 scale, and the
                # output is Q2.13
                combined = numpy.vdot(weight, y) * 32768.0
                held = clip(combined / 4.0) * 4.0
                expected = clip(held * ramps[symbol] / 4.0)
                if held != combined or clip(combined * ramps[symbol] / 4.0) != combined * ramps[symbol] / 4.0:
                    stats.clipped += 1
                word = produced[index][1]
                got = complex(signed(word, 16), signed(word >> 16, 16))
                allowed = bound * norm * numpy.linalg.norm(y) * 8192.0 + OUTPUT_LSB
                error = abs(got - expected)
                stats.outputs += 1
                stats.output = max(stats.output, error / allowed)
                if error > allowed:
                    stats.fail('%s symbol %d output %s, float %s' % (where, symbol, got, expected))


def run_plans(name, plans, rng, measure_errors=False):
    model = top.Ceq(keep=True)
    beats = []
    for plan in plans:
        for address, data in plan.writes():
            model.write(address, data)
        beats += plan.beats(rng)
    outputs = model.run(beats)

    stats = Statistics(name)
    stats.measure_errors = measure_errors
    position = 0
    produced = 0
    for slot in model.slots:
        for kind, c in top.stream_order(len(slot.chunks)):
            count = top.SUBCARRIERS * slot.chunks[c] * (2 if kind == 'D' else top.DATA_SYMBOLS)
            if kind == 'X':
                data = [word for _, _, word in beats[position:position + count]]
                check_chunk(slot, c, slot.state[c], data, outputs[produced:produced + count], stats)
                produced += count
            position += count
    return stats


def example_plans(rng):
    flat = [0.5, 0.5, 0.5, 0.5]
    return [SlotPlan(50, [User(rng, 0, 50, window=1, flat=flat)], noise=0.01)]


def random_plans(rng, slots):
    plans = []
    for _ in range(slots):
        prbs = rng.randrange(10, 31)
        sizes = [rng.randrange(1, 11) for _ in range(8)]
        users = [User(rng, first, count, power=rng.uniform(0.3, 3.0), doppler=rng.uniform(-1000, 1000),
                      taps=rng.randrange(1, 4))
                 for first, count in gen_vectors.allocate(rng, prbs, sizes, gaps=True)]
        interferers = [Interferer(rng, rng.randrange(prbs), rng.randrange(1, prbs + 1), rng.uniform(0.03, 3.0))
                       for _ in range(rng.randrange(3))]
        plans.append(SlotPlan(prbs, users, interferers, noise=10 ** rng.uniform(-3, -1)))
    return plans


def print_errors(errors):
    word, engine, output, condition = [numpy.array(column) for column in zip(*errors)]
    ratio = word[engine > 0] / engine[engine > 0]
    print('  %d PRBs, kappa %.0f to %.0f' % (len(errors), condition.min(), condition.max()))
    print('  covariance word %.2e to %.2e, engine %.2e to %.2e, inverse word %.2e to %.2e' % (
        word.min(), word.max(), engine.min(), engine.max(), output.min(), output.max()))
    print('  engine below 2^-14 kappa in %d of %d, covariance word / engine in %d: min %.1f median %.1f max %.1f' % (
        int((engine < 2.0 ** -14 * condition).sum()), len(errors), len(ratio), ratio.min(), numpy.median(ratio),
        ratio.max()))


def widen(quantity, bits):
    # one quantity of the block's arithmetic made wider by bits, for the accuracy budget
    if quantity == 'covariance':
        # the word's fields and E's range together, so that the loading keeps its absolute value
        layout.COVARIANCE.diagonal_bits += bits
        layout.COVARIANCE.pair_bits += bits
        cov.MANTISSA_LIMIT <<= bits
        cov.FLOOR_SHIFT += bits
    elif quantity == 'floor':
        cov.FLOOR_SHIFT += bits
    elif quantity == 'engine':
        inverse.MANTISSA_BITS += bits
    elif quantity == 'inverse':
        layout.INVERSE.diagonal_bits += bits
        layout.INVERSE.pair_bits += bits
    elif quantity == 'weight':
        weight_unit.H_BITS += bits
        weight_unit.VN_BITS += bits
        weight_unit.RECIPROCAL_BITS += bits
    elif quantity == 'weights':
        weight_unit.WEIGHT_BITS += bits
    else:
        raise SystemExit('unknown quantity %s' % quantity)


def assign(setting):
    # NAME=VALUE on a constant of the model, for example cov.MANTISSA_LIMIT=16384 or COVARIANCE.pair_shift=1
    name, value = setting.split('=')
    path = name.split('.')
    owner = {'cov': cov, 'inverse': inverse, 'weight': weight_unit,
             'COVARIANCE': layout.COVARIANCE, 'INVERSE': layout.INVERSE}[path[0]]
    for part in path[1:-1]:
        owner = getattr(owner, part)
    if not hasattr(owner, path[-1]):
        raise SystemExit('unknown constant %s' % name)
    setattr(owner, path[-1], int(value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slots', type=int, default=40)
    parser.add_argument('--runs', nargs='+', default=['example', 'random', 'doppler', 'extremes'])
    parser.add_argument('--widen', action='append', default=[], metavar='QUANTITY:BITS',
                        help='covariance, floor, engine, inverse, weight or weights')
    parser.add_argument('--set', action='append', default=[], metavar='NAME=VALUE')
    parser.add_argument('--errors', action='store_true',
                        help='relative Frobenius errors of the inverse, by source, for each scheduled PRB')
    arguments = parser.parse_args()
    for setting in arguments.widen:
        quantity, bits = setting.split(':')
        widen(quantity, int(bits))
    for setting in arguments.set:
        assign(setting)

    runs = [
        ('example', example_plans(random.Random(201)), random.Random(202)),
        ('random', random_plans(random.Random(203), arguments.slots), random.Random(204)),
    ]
    for name in ('doppler', 'extremes'):
        builders, seed = gen_vectors.CASES[name]
        rng = random.Random(seed)
        plans = [plan for builder in builders for plan in builder(rng)]
        runs.append((name, plans, rng))

    print('%-9s %6s %7s %7s %9s %7s %9s %7s %7s %7s' % (
        'run', 'REs', 'outputs', 'clipped', 'weight', 'margin', 'gain', 'margin', 'output', 'loss dB'))
    failed = False
    for name, plans, rng in runs:
        if name not in arguments.runs:
            continue
        stats = run_plans(name, plans, rng, arguments.errors)
        print(stats.line())
        if stats.errors:
            print_errors(stats.errors)
        if name == 'example':
            mean = sum(stats.gains) / len(stats.gains)
            print('example mean gain %.4f, closed form %.4f' % (mean, EXAMPLE_GAIN))
            if abs(mean - EXAMPLE_GAIN) > EXAMPLE_TOLERANCE:
                stats.failures.append('mean gain %.4f' % mean)
        for text in stats.failures:
            print('  ' + text)
        failed |= bool(stats.failures)
    print('FLOAT CHECK %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
