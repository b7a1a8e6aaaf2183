import unittest

import numpy as np

import vber_model as model


def sova_scalar(samples, gain):
    """Register exchange written out state by state, as a cross-check of sova_lanes."""
    n = len(samples)
    pm = [0] * 8
    surv = [[0] * 32 for _ in range(8)]
    rel = [[63] * 32 for _ in range(8)]
    bits = []
    rels = []
    for k, z in enumerate(samples):
        new_pm = [0] * 8
        new_surv = [None] * 8
        new_rel = [None] * 8
        for s in range(8):
            m = []
            for j in range(2):
                p = ((s & 3) << 1) | j
                b = [s >> 2, p >> 2, (p >> 1) & 1, p & 1]
                x = [2 * bit - 1 for bit in b]
                e = gain * (x[0] + x[1] - x[2] - x[3])
                bm = (e * e - 2 * int(z) * e) // 16
                m.append((pm[p] + bm) % 65536)
            t = (m[1] - m[0]) % 65536
            if t >= 32768:
                t -= 65536
            d = 1 if t < 0 else 0
            rho = min(abs(t) >> 4, 63)
            w = ((s & 3) << 1) | d
            c = ((s & 3) << 1) | (1 - d)
            new_pm[s] = m[d]
            new_surv[s] = [s >> 2] + surv[w][:31]
            new_rel[s] = [63] + [min(rel[w][i], rho) if surv[w][i] != surv[c][i] else rel[w][i]
                                 for i in range(31)]
        pm, surv, rel = new_pm, new_surv, new_rel

        best = int(model.best_states(np.array(pm)))
        if k >= 31:
            bits.append(surv[best][31])
            rels.append(rel[best][31])
        if k == n - 1:
            for i in range(30, -1, -1):
                bits.append(surv[best][i])
                rels.append(rel[best][i])
    return np.array(bits), np.array(rels)


class PrbsTest(unittest.TestCase):
    def test_seed_one(self):
        # register holds only r[0] = 1, so the first ones are bits 27 and 30
        bits = model.prbs31(1, 31)
        self.assertEqual([k for k in range(31) if bits[k]], [27, 30])

    def test_reset_seed(self):
        bits = model.prbs31(0x7FFFFFFF, 34)
        self.assertEqual(list(bits), [0] * 28 + [1, 1, 1, 0, 0, 0])
        self.assertEqual(list(model.prbs31(0, 200)), list(model.prbs31(0x7FFFFFFF, 200)))

    def test_recurrence(self):
        bits = model.prbs31(0x2545F491, 5000).astype(int)
        self.assertTrue(np.all(bits[31:] == bits[:-31] ^ bits[3:-28]))
        self.assertGreater(bits.sum(), 2300)


class NoiseTest(unittest.TestCase):
    def test_xorshift_values(self):
        states, last = model.xorshift_run(1, 3)
        self.assertEqual([int(v) for v in states], [0x00042021, 0x04080601, 0x9DCCA8C5])
        self.assertEqual(last, 0x9DCCA8C5)

    def test_lane_seeds(self):
        self.assertEqual(model.lane_seed(0x12345678, 0), 0x8C032FC1)
        self.assertEqual(model.lane_seed(0x12345678, 1), 0x2E5AA50A)
        self.assertEqual(model.lane_seed(0x9E3779B9, 0), 1)

    def test_noise_values(self):
        states = np.array([0x00042021, 0x80FF0102, 0x80808080, 0x7F7F7F7F], dtype=np.uint32)
        self.assertEqual(list(model.noise_from_states(states, 255)), [34, -63, -255, 253])
        self.assertEqual(list(model.noise_from_states(states, 100)), [13, -25, -100, 99])
        self.assertEqual(list(model.noise_from_states(states, 0)), [0, 0, 0, 0])

    def test_clamp(self):
        self.assertEqual(list(model.add_noise([120, -120, 5], np.array([20, -20, -7]))), [127, -128, -2])


class DetectorTest(unittest.TestCase):
    def test_noiseless_decodes(self):
        for gain in (24, 63, 5):
            bits = model.prbs31(0x1D2C3B4A, 1200)
            samples = gain * model.epr4_values(bits)
            decided, rels = model.sova(samples, gain)
            self.assertEqual(len(decided), 1200)
            self.assertEqual(int(np.sum(decided != bits)), 0, "gain %d" % gain)
            self.assertTrue(np.all((rels >= 0) & (rels <= 63)))

    def test_matches_register_exchange(self):
        rng = np.random.default_rng(11)
        bits = model.prbs31(0x0BADCAFE, 400)
        clean = 20 * model.epr4_values(bits)
        samples = np.clip(clean + rng.integers(-60, 61, 400), -128, 127)
        decided, rels = model.sova(samples, 20)
        expected_bits, expected_rels = sova_scalar(samples, 20)
        self.assertEqual(list(decided), list(expected_bits))
        self.assertEqual(list(rels), list(expected_rels))
        self.assertGreater(int(np.sum(decided != bits)), 0)

    def test_lanes_are_independent(self):
        rng = np.random.default_rng(5)
        z = rng.integers(-128, 128, (300, 3))
        bits, rels = model.sova_lanes(z, 33)
        for lane in range(3):
            single_bits, single_rels = model.sova(z[:, lane], 33)
            self.assertEqual(list(bits[:, lane]), list(single_bits))
            self.assertEqual(list(rels[:, lane]), list(single_rels))

    def test_best_state_ties(self):
        self.assertEqual(int(model.best_states(np.zeros(8, dtype=int))), 0)
        self.assertEqual(int(model.best_states(np.array([5, 5, 5, 5, 5, 5, 5, 4]))), 7)
        # the comparison is modulo 2^16
        self.assertEqual(int(model.best_states(np.array([0xFFF0, 0x0010] + [0x0100] * 6))), 0)
        self.assertEqual(int(model.best_states(np.array([0x0010, 0xFFF0] + [0x0100] * 6))), 1)
        self.assertEqual(int(model.best_states(np.array([9, 9, 9, 9, 3, 9, 9, 3]))), 4)

    def test_branch_values(self):
        e = model.branch_values(10)
        # state 4 from predecessor 0 is the bits 1, 0, 0, 0, state 6 from 2 is 1, 1, 0, 0
        self.assertEqual(e[4, 0], 20)
        self.assertEqual(e[6, 0], 40)
        self.assertEqual(e[0, 0], 0)
        self.assertEqual(e[3, 1], -20)
        self.assertEqual(int(model.branch_metrics(np.array([3]), 10)[0, 4, 0]), 17)
        self.assertEqual(int(model.branch_metrics(np.array([-3]), 10)[0, 3, 1]), 17)
        self.assertEqual(int(model.branch_metrics(np.array([91]), 10)[0, 4, 0]), -203)
        self.assertEqual(int(model.branch_metrics(np.array([-128]), 63)[0, 6, 0]), 8001)


class SymbolCountTest(unittest.TestCase):
    def test_counts(self):
        reference = model.prbs31(77, 320).astype(int)
        bits = reference.copy()
        rels = np.full(320, 63)
        bits[[0, 9, 25, 160, 161]] ^= 1
        rels[[12, 170, 171, 300]] = [7, 2, 8, 0]
        errors, weak = model.symbol_count(bits, rels, reference, 16, 8)
        self.assertEqual(errors, [2, 1])
        self.assertEqual(weak, [1, 2])
        self.assertEqual(model.error_bin(40, 2), 10)
        self.assertEqual(model.error_bin(40, 1), 15)

    def test_tally_format(self):
        # the pass number is sent modulo 4096
        beat = model.tally(3, 14, 0x1ABC, 255, 15, 0x1234, 0x0ABC)
        self.assertEqual(beat, 0x3EABC0FF_F48D0ABC)
        self.assertEqual(model.tally_fields(beat), {"lane": 3, "step": 14, "pass": 0xABC, "codeword": 255,
                                                    "bin": 15, "errors": 0x1234, "weak": 0x0ABC})

    def test_histogram_saturation(self):
        self.assertEqual(model.hist_increment(0), 1)
        self.assertEqual(model.hist_increment(0xFFFFFFFE), 0xFFFFFFFF)
        self.assertEqual(model.hist_increment(0xFFFFFFFF), 0xFFFFFFFF)


class CaptureTest(unittest.TestCase):
    def test_beat_layout(self):
        beats = model.samples_to_beats(list(range(16)) + [-1, -128, 127] + [0] * 13)
        self.assertEqual(beats[0], 0x0706050403020100)
        self.assertEqual(beats[1], 0x0F0E0D0C0B0A0908)
        self.assertEqual(beats[2], 0x7F80FF)
        self.assertEqual(list(model.beats_to_samples(beats[2:3]))[:4], [-1, -128, 127, 0])
        self.assertEqual(model.words_from_beats(beats[:2])[0], 0x0F0E0D0C0B0A09080706050403020100)
        self.assertEqual(model.sram_location(0), (0, 0))
        self.assertEqual(model.sram_location(257), (1, 1))
        self.assertEqual(model.sram_location(2559), (9, 255))

    def test_sector_reproducible(self):
        a = model.make_sector(0x7FFFFFFF, 5, 3, 4.0, 24)
        b = model.make_sector(0x7FFFFFFF, 5, 3, 4.0, 24)
        self.assertEqual(list(a), list(b))
        clean = model.make_sector(0x7FFFFFFF, 5, 3, 0.0, 24)
        self.assertEqual(list(clean[:4]), [0, 0, 0, 0])
        self.assertEqual(list(clean[27:32]), [0, 48, 96, 48, -48])


if __name__ == "__main__":
    unittest.main()
