#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hh_model as hh
from hh_model import Bfp

SPEC_COS = [32767, 30273, 23170, 12539, 0, -12539, -23170, -30273]
SPEC_SIN = [0, 12539, 23170, 30273, 32767, 30273, 23170, 12539]
SPEC_RAMP = [279, 1106, 2454, 4276, 6510, 9081, 11900, 14872,
             17896, 20868, 23687, 26258, 28492, 30314, 31662, 32489]


def value_of(x):
    return complex(x.i, x.q) * 2.0 ** x.e


def random_value(rng, low=-20, high=20):
    return hh.normalize(rng.randint(-(1 << 27), (1 << 27) - 1), rng.randint(-(1 << 27), (1 << 27) - 1),
                        rng.randint(low, high))


def from_complex(z):
    return hh.normalize(round(z.real * 2 ** 40), round(z.imag * 2 ** 40), -40)


def is_normalized(x):
    if x == hh.ZERO:
        return True
    top = max(abs(x.i), abs(x.q))
    return -(1 << 27) <= min(x.i, x.q) and max(x.i, x.q) < (1 << 27) and top >= (1 << 26)


class Tables(unittest.TestCase):

    def test_nco_matches_specification(self):
        self.assertEqual(hh.COS[:8], SPEC_COS)
        self.assertEqual(hh.SIN[:8], SPEC_SIN)
        self.assertEqual(hh.COS[8:], [-c for c in SPEC_COS])
        self.assertEqual(hh.SIN[8:], [-s for s in SPEC_SIN])

    def test_ramp_matches_specification(self):
        self.assertEqual(hh.RAMP, SPEC_RAMP)

    def test_window_shape(self):
        weights = hh.window(64)
        self.assertEqual(weights[:16], SPEC_RAMP)
        self.assertEqual(weights[16:48], [32768] * 32)
        self.assertEqual(weights[48:], SPEC_RAMP[::-1])
        self.assertEqual(hh.window(32), SPEC_RAMP + SPEC_RAMP[::-1])

    def test_nco_phase(self):
        phase = 0
        indices = []
        for _ in range(20):
            indices.append(hh.nco_index(phase))
            phase = hh.nco_step(phase, 3)
        self.assertEqual(indices, [(3 * n) % 16 for n in range(20)])


class Mixer(unittest.TestCase):

    def test_extremes_fit_16_bits(self):
        for x in (-8192, 8191, -1, 1):
            for j in range(16):
                mi, mq = hh.mix(x, j)
                self.assertTrue(-32768 <= mi < 32768 and -32768 <= mq < 32768)
        self.assertEqual(hh.mix(-8192, 0), (-32767, 0))
        self.assertEqual(hh.mix(-8192, 12), (0, -32767))

    def test_floor_shift(self):
        self.assertEqual(hh.mix(1, 0), (3, 0))
        self.assertEqual(hh.mix(-1, 0), (-4, 0))
        self.assertEqual(hh.mix(1, 4), (0, -4))
        self.assertEqual(hh.mix(-1, 4), (0, 3))


class Accumulation(unittest.TestCase):

    def test_closed_form_matches_direct_sum(self):
        rng = random.Random(11)
        for if_index in range(1, 8):
            for dwell in (32, 48, 208, 65520):
                wave = [rng.randint(-8192, 8191) for _ in range(16)]
                mixed = hh.mix_period(wave, if_index, rng.randrange(16))
                expected = hh.periodic_accumulation(hh.block_sum(mixed), dwell)
                for offset in (0, 5):
                    direct = hh.accumulate([mixed[(n + offset) % 16] for n in range(dwell)], dwell)
                    self.assertEqual(direct, expected)

    def test_closed_form_scale(self):
        self.assertEqual(hh.periodic_accumulation((1, -2), 48), (2048 * 32, -4096 * 32))

    def test_weight_per_set(self):
        weights = hh.window(80)
        for n in (0, 3, 15, 16, 63, 64, 79):
            mixed = [(0, 0)] * 80
            mixed[n] = (1, -2)
            self.assertEqual(hh.accumulate(mixed, 80), (weights[n], -2 * weights[n]))

    def test_accumulation_fits_48_bits(self):
        mixed = [(-32767, 32767)] * 65520
        ai, aq = hh.accumulate(mixed, 65520)
        self.assertTrue(-(1 << 47) <= ai and aq < (1 << 47))


class Normalize(unittest.TestCase):

    def test_zero(self):
        self.assertEqual(hh.normalize(0, 0, 0), hh.ZERO)
        self.assertEqual(hh.normalize(0, 0, 55), hh.ZERO)

    def test_most_negative_mantissa(self):
        self.assertEqual(hh.normalize(-(1 << 27), 0, 4), Bfp(-(1 << 27), 0, 4))
        self.assertEqual(hh.normalize(-(1 << 26), 5, 0), Bfp(-(1 << 27), 10, -1))
        self.assertEqual(hh.normalize(-1, 0, 0), Bfp(-(1 << 27), 0, -27))

    def test_upper_edge(self):
        self.assertEqual(hh.normalize((1 << 27) - 1, 0, 0), Bfp((1 << 27) - 1, 0, 0))
        self.assertEqual(hh.normalize(1 << 27, 0, 0), Bfp(1 << 26, 0, 1))

    def test_rounding_carry(self):
        self.assertEqual(hh.normalize((1 << 28) - 1, 0, 0), Bfp(1 << 26, 0, 2))
        self.assertEqual(hh.normalize(3, (1 << 28) - 1, 0), Bfp(1, 1 << 26, 2))
        self.assertEqual(hh.normalize(-(1 << 28), (1 << 28) - 1, 0), Bfp(-(1 << 26), 1 << 26, 2))

    def test_round_half_up(self):
        self.assertEqual(hh.normalize((1 << 27) + 1, 0, 0), Bfp((1 << 26) + 1, 0, 1))
        self.assertEqual(hh.normalize(-(1 << 27) - 1, 0, 0), Bfp(-(1 << 26), 0, 1))
        self.assertEqual(hh.normalize(-(1 << 27) - 3, 0, 0), Bfp(-(1 << 26) - 1, 0, 1))

    def test_tiny(self):
        self.assertEqual(hh.normalize(1, 0, 0), Bfp(1 << 26, 0, -26))
        self.assertEqual(hh.normalize(0, -2, 7), Bfp(0, -(1 << 27), -19))
        self.assertEqual(hh.normalize(1, -1, 0), Bfp(1 << 26, -(1 << 26), -26))

    def test_huge(self):
        self.assertEqual(hh.normalize(1 << 100, -(1 << 99), 3), Bfp(1 << 26, -(1 << 25), 77))
        self.assertEqual(hh.normalize(-(1 << 120) + 1, 1, 0), Bfp(-(1 << 27), 0, 93))

    def test_random_inputs_are_normalized(self):
        rng = random.Random(12)
        for _ in range(5000):
            bits = rng.randint(1, 120)
            i = rng.randint(-(1 << bits), 1 << bits)
            q = rng.randint(-(1 << bits), 1 << bits)
            x = hh.normalize(i, q, 0)
            self.assertTrue(is_normalized(x))
            if i or q:
                self.assertAlmostEqual(abs(complex(i, q) - complex(x.i, x.q) * 2.0 ** x.e) / abs(complex(i, q)),
                                       0.0, delta=2.0 ** -25)


class Operations(unittest.TestCase):

    def test_recip_quotient_exact(self):
        rng = random.Random(13)
        edges = [1 << 26, (1 << 26) + 1, (1 << 27) - 1, 3 << 25]
        for m in edges + [rng.randrange(1 << 26, 1 << 27) for _ in range(20000)]:
            q, steps = hh.recip_quotient(m)
            self.assertEqual(q, (1 << 53) // m)
            self.assertLessEqual(steps, 1)

    def test_recip(self):
        self.assertEqual(hh.recip(hh.ONE), hh.ONE)
        self.assertEqual(hh.recip(Bfp(1 << 26, 0, 0)), Bfp(1 << 26, 0, -52))
        rng = random.Random(14)
        for _ in range(2000):
            x = random_value(rng)
            z = value_of(hh.recip(x)) * value_of(x)
            self.assertAlmostEqual(abs(z - 1), 0.0, delta=1e-7)

    def test_add_sub(self):
        two = Bfp(1 << 26, 0, -25)
        self.assertEqual(hh.add(hh.ONE, hh.ONE), two)
        self.assertEqual(hh.sub(two, hh.ONE), hh.ONE)
        self.assertEqual(hh.sub(hh.ONE, hh.ONE), hh.ZERO)
        self.assertEqual(hh.sub(hh.ZERO, hh.ONE), Bfp(-(1 << 27), 0, -27))
        self.assertEqual(hh.add(hh.ONE, hh.ZERO), hh.ONE)
        self.assertEqual(hh.add(Bfp(5, 0, 0), Bfp(-1, 0, -90)), Bfp(1 << 26, 0, -24))

    def test_mul_conj(self):
        j = Bfp(0, 1 << 26, -26)
        self.assertEqual(hh.mul(j, j), Bfp(-(1 << 27), 0, -27))
        self.assertEqual(hh.conj(Bfp(3, -(1 << 27), 2)), Bfp(3, 1 << 27, 2))
        self.assertEqual(hh.mul(hh.ZERO, j), hh.ZERO)


class Correction(unittest.TestCase):

    def reference(self, a, br, bt, terms):
        ed, es, er, ex, el, et = [value_of(t) for t in terms]
        d = value_of(br) / value_of(a) - ed
        t = value_of(bt) / value_of(a) - ex
        s11 = d / (er + es * d)
        s21 = t * er * (1 - el * s11) / (et * (er + es * d))
        return s11, s21

    def test_against_floating_point(self):
        rng = random.Random(15)

        def small(scale):
            return cmath.rect(scale * rng.uniform(0.2, 1.0), rng.uniform(-3.1, 3.1))

        for _ in range(2000):
            terms = [from_complex(z) for z in (small(0.1), small(0.2), 1 + small(0.3), small(0.01), small(0.2),
                                             1 + small(0.3))]
            a = random_value(rng, -10, 20)
            br = hh.mul(a, from_complex(small(1.0)))
            bt = hh.mul(a, from_complex(small(1.0)))
            s11, s21 = hh.correct(a, br, bt, terms)
            e11, e21 = self.reference(a, br, bt, terms)
            self.assertAlmostEqual(abs(value_of(s11) - e11) / abs(e11), 0.0, delta=1e-6)
            self.assertAlmostEqual(abs(value_of(s21) - e21) / abs(e21), 0.0, delta=1e-6)

    def test_identity_terms(self):
        terms = [hh.ZERO, hh.ZERO, hh.ONE, hh.ZERO, hh.ZERO, hh.ONE]
        a = Bfp(1 << 26, 0, 0)
        br = Bfp(1 << 25, 0, 0)
        bt = Bfp(0, -(1 << 26), -1)
        self.assertEqual(hh.correct(a, br, bt, terms), (Bfp(1 << 26, 0, -27), Bfp(0, -(1 << 27), -28)))

    def test_zero_reference(self):
        rng = random.Random(16)
        terms = [random_value(rng) for _ in range(6)]
        code = hh.flag(hh.FLAG_ZERO_REFERENCE)
        self.assertEqual(hh.correct(hh.ZERO, random_value(rng), random_value(rng), terms), (code, code))
        terms[5] = hh.ZERO
        self.assertEqual(hh.correct(random_value(rng), random_value(rng), random_value(rng), terms), (code, code))

    def test_overflow(self):
        terms = [hh.ZERO, hh.ZERO, hh.ONE, hh.ZERO, hh.ZERO, hh.ONE]
        wave = Bfp(1 << 26, 0, 127)
        self.assertEqual(hh.correct(hh.ONE, wave, wave, terms), (wave, wave))
        half = Bfp(1 << 26, 0, -27)
        code = hh.flag(hh.FLAG_OVERFLOW)
        self.assertEqual(hh.correct(half, wave, wave, terms), (code, code))
        terms[5] = Bfp(1 << 26, 0, -27)
        self.assertEqual(hh.correct(hh.ONE, hh.ONE, wave, terms), (hh.ONE, code))

    def test_underflow(self):
        terms = [hh.ZERO, hh.ZERO, hh.ONE, hh.ZERO, hh.ZERO, hh.ONE]
        wave = Bfp(1 << 26, 0, -127)
        self.assertEqual(hh.correct(hh.ONE, wave, wave, terms), (wave, wave))
        two = Bfp(1 << 26, 0, -25)
        self.assertEqual(hh.correct(two, wave, wave, terms), (hh.ZERO, hh.ZERO))
        terms[2] = Bfp(1 << 26, 0, 1)
        self.assertEqual(hh.correct(hh.ONE, wave, hh.ONE, terms), (hh.ZERO, hh.ONE))

    def test_engine_exponent_range(self):
        rng = random.Random(17)
        extremes = [Bfp(-(1 << 27), -(1 << 27), 127), Bfp((1 << 27) - 1, 0, 127), Bfp(1, 0, -128),
                    Bfp(-1, 1, -128), Bfp(1, 0, 127)]
        receivers = [hh.normalize((1 << 46) - 1, 1 << 45, 0), hh.normalize(-1, 1, 0), hh.normalize(1, 0, 0)]
        for _ in range(3000):
            steps, _ = hh.correct_steps(*[rng.choice(receivers) for _ in range(3)],
                                        [rng.choice(extremes) for _ in range(6)])
            self.assertTrue(hh.engine_exponent_ok(list(steps.values())))


class Words(unittest.TestCase):

    def test_word_layout(self):
        self.assertEqual(hh.pack_word(hh.ONE), 0x4000000_0000000_E6)
        self.assertEqual(hh.pack_word(Bfp(-1, -(1 << 27), 127)), 0xFFFFFFF_8000000_7F)
        self.assertEqual(hh.pack_word(hh.flag(hh.FLAG_LOCK_LOST)), 0x0000004_0000000_80)
        rng = random.Random(18)
        for _ in range(1000):
            x = Bfp(rng.randint(-(1 << 27), (1 << 27) - 1), rng.randint(-(1 << 27), (1 << 27) - 1),
                    rng.randint(-128, 127))
            self.assertEqual(hh.unpack_word(hh.pack_word(x)), x)

    def test_table_entry(self):
        self.assertEqual(hh.pack_table_entry(32, 0x3FFF, True, False), 0x7FFF_0020)
        self.assertEqual(hh.pack_table_entry(65520, 1, False, True), 0x8001_FFF0)
        self.assertEqual(hh.unpack_table_entry(0xC005_0100), (256, 5, True, True))
        self.assertTrue(hh.dwell_valid(32))
        self.assertFalse(hh.dwell_valid(16))
        self.assertFalse(hh.dwell_valid(40))


class Settling(unittest.TestCase):

    def steady(self, rng):
        waves = [[rng.randint(-8192, 8191) for _ in range(16)] for _ in range(4)]
        return lambda n: [wave[n % 16] for wave in waves]

    def test_steady_settles_at_second_block(self):
        rng = random.Random(19)
        source = self.steady(rng)
        values, blocks = hh.measure(source, 3, 5, 48, 0, 16)
        self.assertEqual(blocks, 2)
        waves = [[source(n)[r] for n in range(16)] for r in range(4)]
        self.assertEqual(values, hh.measure_periodic(waves, 3, 48, 5))
        self.assertEqual(hh.measure(source, 3, 5, 48, 0, 16, periodic=True), (values, 2))

    def test_moving_input_never_settles(self):
        tone = [round(400 * math.cos(2 * math.pi * n / 16)) for n in range(16)]

        def source(n):
            return [tone[n % 16] * (1 + n // 16)] * 4

        blocks = [hh.block_sums([source(16 * b + n) for n in range(16)], 0, 1) for b in range(16)]
        steps = [max(abs(c - p) for new, old in zip(blocks[b], blocks[b - 1]) for c, p in zip(new, old))
                 for b in range(1, 16)]
        self.assertEqual(hh.measure(source, 1, 0, 32, min(steps) - 1, 16), (None, None))
        self.assertEqual(hh.measure(source, 1, 0, 32, min(steps) - 1, 0), (None, None))
        self.assertEqual(hh.measure(source, 1, 0, 32, steps[0], 16)[1], 2)

    def test_settles_when_input_stops(self):
        rng = random.Random(20)
        waves = [[rng.randint(-5000, 5000) for _ in range(16)] for _ in range(4)]

        def source(n):
            gain = 8 + max(0, 5 - n // 16)
            return [wave[n % 16] * gain // 8 for wave in waves]

        self.assertEqual(hh.measure(source, 2, 0, 32, 0, 16)[1], 7)
        self.assertEqual(hh.measure(source, 2, 0, 32, 0, 6)[1], None)
        self.assertEqual(hh.measure(source, 2, 0, 32, 0, 7)[1], 7)

    def test_threshold_is_inclusive(self):
        previous = [(0, 0)] * 4
        current = [(0, 0)] * 3 + [(7, -7)]
        self.assertTrue(hh.blocks_agree(previous, current, 7))
        self.assertFalse(hh.blocks_agree(previous, current, 6))


class Sweep(unittest.TestCase):

    def test_sweep_writes_selected_slots(self):
        rng = random.Random(21)
        table = {0: hh.pack_table_entry(32, 10, True, False), 1: hh.pack_table_entry(48, 10, False, True),
                 2: hh.pack_table_entry(32, 10, False, False)}
        waves = {}
        terms = {}
        for key in ((0, hh.FORWARD), (1, hh.REVERSE)):
            waves[key] = [[rng.randint(-8192, 8191) for _ in range(16)] for _ in range(4)]
            terms[key] = [hh.ZERO, hh.ZERO, hh.ONE, hh.ZERO, hh.ZERO, hh.ONE]
        trace, flagged = hh.sweep(table, waves, terms, 1, 0, 2, trace={(2, 0): 5, (0, 0): 6})
        self.assertEqual(sorted(trace), [(0, 0), (0, 1), (1, 2), (1, 3), (2, 0)])
        self.assertEqual(trace[(2, 0)], 5)
        self.assertNotEqual(trace[(0, 0)], 6)
        self.assertEqual(flagged, 0)
        a1, b1, a2, b2 = hh.measure_periodic(waves[(1, hh.REVERSE)], 1, 48)
        self.assertEqual(trace[(1, 2)], hh.pack_word(hh.correct(a2, b2, b1, terms[(1, hh.REVERSE)])[0]))


if __name__ == "__main__":
    unittest.main()
