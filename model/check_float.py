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
from ceq import top, cov, noise_gain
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


def complex_parts(word):
    return numpy.array([complex(signed(word >> (32 * a), 16), signed(word >> (32 * a + 16), 16)) for a in range(4)])


def phasor(word):
    return complex(signed(word, 16), signed(word >> 16, 16)) / 32768.0


def clip(value):
    return complex(min(32767.0, max(-32768.0, value.real)), min(32767.0, max(-32768.0, value.imag)))


def round_away(value):
    return math.copysign(math.floor(abs(value) + 0.5), value)


def stored_matrix(word):
    exponent = word & 0xFF
    matrix = numpy.zeros((4, 4), dtype=complex)
    for a in range(4):
        matrix[a][a] = (word >> (8 + 14 * a)) & 0x3FFF
    position = 64
    for a in range(4):
        for b in range(a + 1, 4):
            matrix[a][b] = complex(signed(word >> position, 16), signed(word >> (position + 16), 16))
            matrix[b][a] = matrix[a][b].conjugate()
            position += 32
    return matrix * 2.0 ** exponent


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
        loading = max(slot.load, 1 << (cov.exponent(diagonal, slot.load) + 2))
        exact = total + loading * numpy.eye(4)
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
            model_weight = complex_parts(state['weights'][k]) * 2.0 ** -(shift + 15)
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


def run_plans(name, plans, rng):
    model = top.Ceq(keep=True)
    beats = []
    for plan in plans:
        for address, data in plan.writes():
            model.write(address, data)
        beats += plan.beats(rng)
    outputs = model.run(beats)

    stats = Statistics(name)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slots', type=int, default=40)
    arguments = parser.parse_args()

    runs = [
        ('example', example_plans(random.Random(201)), random.Random(202)),
        ('random', random_plans(random.Random(203), arguments.slots), random.Random(204)),
    ]
    for name in ('doppler', 'extremes'):
        builder, seed = gen_vectors.CASES[name]
        rng = random.Random(seed)
        runs.append((name, builder(rng), rng))

    print('%-9s %6s %7s %7s %9s %7s %9s %7s %7s %7s' % (
        'run', 'REs', 'outputs', 'clipped', 'weight', 'margin', 'gain', 'margin', 'output', 'loss dB'))
    failed = False
    for name, plans, rng in runs:
        stats = run_plans(name, plans, rng)
        print(stats.line())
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
