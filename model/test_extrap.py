import os
import tempfile
import unittest
from fractions import Fraction

import gen_extrap_vectors as generator
import lf16
import vber_model as model


def least_squares(points, target):
    n = len(points)
    sx = sum(Fraction(s) for s, _ in points)
    sy = sum(Fraction(y) for _, y in points)
    sxx = sum(Fraction(s * s) for s, _ in points)
    sxy = sum(Fraction(s) * Fraction(y) for s, y in points)
    slope = (n * sxy - sx * sy) / (n * sxx - sx * sx)
    intercept = (sy - slope * sx) / n
    return slope, intercept, intercept + slope * target


class DesignReviewCase(unittest.TestCase):
    """Steps 4 to 7 with y = -14, -12, -10, -8 and TARGET_STEP 1."""

    def setUp(self):
        self.fit = generator.design_review(4).fit()

    def test_exact_figures(self):
        slope, intercept, prediction = least_squares([(4, -14), (5, -12), (6, -10), (7, -8)], 1)
        self.assertEqual((slope, intercept, prediction), (2, -22, -20))
        self.assertLess(abs(lf16.value(self.fit.slope) - slope), Fraction(1, 8))
        self.assertLess(abs(lf16.value(self.fit.intercept) - intercept), 1)
        self.assertLess(abs(lf16.value(self.fit.prediction) - prediction), 1)

    def test_lf16_steps(self):
        # y exact, d = 0, 2, 4, 6, Sx = 22, D = 20, c = -6, -2, 2, 6
        trace = self.fit.trace
        self.assertEqual(trace["sum_s"], 22)
        self.assertEqual(trace["D"], 20)
        self.assertEqual([trace["y"][s] for s in range(4, 8)], [0xC160, 0xC140, 0xC120, 0xC100])
        self.assertEqual([trace["d"][s] for s in range(4, 8)], [0x0000, 0x4000, 0x4080, 0x40C0])
        # products -4.25, 8.5, 34 give num = 38.25, and sd = 12
        self.assertEqual(trace["num"], 0x4219)
        self.assertEqual(trace["sd"], 0x4140)

    def test_lf16_results(self):
        # b = div(38.25, 20): field 0x4219 - 0x41A0 + 0x3F78 = 0x3FF1, 1.8828125
        self.assertEqual(self.fit.slope, 0x3FF1)
        # mul(b, -18) = -34.25, sum -22.25, / 4 = -5.3125, -19.3125 truncates to -19.25
        self.assertEqual(self.fit.prediction, 0xC19A)
        self.assertEqual(lf16.value(self.fit.prediction), Fraction(-77, 4))
        # mul(b, -22) = -42.25, sum -30.25, / 4 = -7.3125, -21.3125 truncates to -21.25
        self.assertEqual(self.fit.intercept, 0xC1AA)
        self.assertEqual((self.fit.valid, self.fit.steps), (1, 4))


class TwoStepCase(unittest.TestCase):
    """Steps 12 and 13, 2^20 codewords each, 12 and 24 failures, TARGET_STEP 2."""

    def setUp(self):
        self.fit = generator.two_steps(4).fit()

    def test_exact_figures(self):
        import math
        y12 = math.log2(12) - 20
        y13 = math.log2(24) - 20
        slope = y13 - y12
        prediction = y12 + slope * (2 - 12)
        intercept = y12 - slope * 12
        self.assertAlmostEqual(slope, 1.0)
        self.assertLess(abs(lf16.to_float(self.fit.slope) - slope), 1e-9)
        self.assertLess(abs(lf16.to_float(self.fit.prediction) - prediction), 0.1)
        self.assertLess(abs(lf16.to_float(self.fit.intercept) - intercept), 0.1)

    def test_lf16_results(self):
        # log2 of int(12) is 3.5 and of int(24) 4.5, so y = -16.5, -15.5 and d13 = 1
        trace = self.fit.trace
        self.assertEqual((trace["y"][12], trace["y"][13]), (0xC184, 0xC178))
        self.assertEqual(trace["d"][13], 0x3F80)
        self.assertEqual(trace["D"], 1)
        # num = mul(1, 1) = 1.0625, b = div(1.0625, 1) = 1
        self.assertEqual(trace["num"], 0x3F88)
        self.assertEqual(self.fit.slope, 0x3F80)
        # mul(1, -21) = -22, sum -21, / 2 = -10, -16.5 - 10
        self.assertEqual(self.fit.prediction, 0xC1D4)
        self.assertEqual(lf16.value(self.fit.prediction), Fraction(-53, 2))
        # mul(1, -25) = -26, sum -25, / 2 = -12, -16.5 - 12
        self.assertEqual(self.fit.intercept, 0xC1E4)
        self.assertEqual((self.fit.valid, self.fit.steps), (1, 2))


class SpecialCases(unittest.TestCase):
    def test_all_zero(self):
        fit = generator.all_zero(4).fit()
        self.assertEqual((fit.valid, fit.slope, fit.intercept, fit.prediction, fit.steps), (0, 0, 0, 0, 0))

    def test_one_usable(self):
        fit = generator.one_usable(4).fit()
        self.assertEqual((fit.valid, fit.slope, fit.intercept, fit.prediction, fit.steps), (0, 0, 0, 0, 1))
        self.assertEqual(fit.usable, [5])

    def test_below_minimum(self):
        fit = generator.below_minimum(4).fit()
        self.assertEqual(fit.usable, [3, 5, 8])

    def test_saturated_sums(self):
        vector = generator.saturated(4)
        totals = model.step_totals(vector.hist, 3, 4)
        self.assertEqual(totals[10], (64 * 0xFFFFFFFF, 52 * 0xFFFFFFFF))
        self.assertEqual(vector.fit().usable, [10, 11, 12, 13])

    def test_lane_count_independent(self):
        for build in (generator.design_review, generator.two_steps, generator.below_minimum,
                      generator.single_lane_data):
            fits = [build(lanes).fit() for lanes in range(2, 6)]
            self.assertEqual(len({(f.valid, f.slope, f.intercept, f.prediction, f.steps) for f in fits}), 1)

    def test_fail_bin_zero(self):
        fit = generator.fail_bin_zero(4).fit()
        self.assertEqual((fit.valid, fit.slope, fit.steps), (1, 0, 3))


class VectorFile(unittest.TestCase):
    def test_layout(self):
        for lanes in (2, 5):
            vectors = generator.vectors(lanes, 3, 9)
            with tempfile.TemporaryDirectory() as folder:
                path = os.path.join(folder, "vectors.hex")
                with open(path, "w") as handle:
                    for value in generator.lines(vectors):
                        handle.write("%08x\n" % value)
                with open(path) as handle:
                    values = [int(line, 16) for line in handle]
            stride = 1 + lanes * 256 + 5
            self.assertEqual(values[0], len(vectors))
            self.assertEqual(len(values), 1 + len(vectors) * stride)
            for index, vector in enumerate(vectors):
                block = values[1 + index * stride: 1 + (index + 1) * stride]
                self.assertEqual(block[0] >> 24, lanes)
                fit = model.extrapolate(block[1:1 + lanes * 256], (block[0] >> 20) & 15,
                                        block[0] & 0xFFFF, (block[0] >> 16) & 15, lanes)
                self.assertEqual(block[-5:], [fit.valid, fit.slope, fit.intercept, fit.prediction, fit.steps])


if __name__ == "__main__":
    unittest.main()
