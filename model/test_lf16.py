import unittest
from fractions import Fraction

import lf16

ONE = 0x3F80
TWO = 0x4000
MINUS_ONE = 0xBF80
SMALLEST = 0x0080


class ConversionTest(unittest.TestCase):
    def test_integers(self):
        self.assertEqual(lf16.from_int(0), 0x0000)
        self.assertEqual(lf16.from_int(1), ONE)
        self.assertEqual(lf16.from_int(-1), MINUS_ONE)
        self.assertEqual(lf16.from_int(20), 0x41A0)
        self.assertEqual(lf16.from_int(255), 0x437F)

    def test_integer_truncation(self):
        # 257 and 511 need nine significant bits
        self.assertEqual(lf16.from_int(257), 0x4380)
        self.assertEqual(lf16.from_int(511), 0x43FF)
        self.assertEqual(lf16.from_int(-257), 0xC380)
        self.assertEqual(lf16.from_int(-511), 0xC3FF)

    def test_saturation_and_underflow(self):
        self.assertEqual(lf16.from_int(2 ** 129), 0x7FFF)
        self.assertEqual(lf16.from_int(-(2 ** 130)), 0xFFFF)
        self.assertEqual(lf16.from_fraction(Fraction(2 ** 129 - 1)), 0x7FFF)
        self.assertEqual(lf16.from_fraction(Fraction(1, 2 ** 126)), SMALLEST)
        self.assertEqual(lf16.from_fraction(Fraction(1, 2 ** 127)), 0x0000)
        self.assertEqual(lf16.from_fraction(Fraction(-1, 2 ** 127)), 0x0000)

    def test_zero_encodings(self):
        self.assertEqual(lf16.value(0x0055), 0)
        self.assertEqual(lf16.value(0x807F), 0)
        self.assertEqual(lf16.neg(0x0000), 0x0000)
        self.assertEqual(lf16.neg(0x8000), 0x0000)
        self.assertEqual(lf16.neg(ONE), MINUS_ONE)


class AddTest(unittest.TestCase):
    def test_exact(self):
        self.assertEqual(lf16.add(ONE, ONE), TWO)
        self.assertEqual(lf16.add(ONE, MINUS_ONE), 0x0000)
        self.assertEqual(lf16.add(0x0055, ONE), ONE)

    def test_truncation_toward_zero(self):
        # 1 + 2^-8 and -(1 + 2^-8) both truncate to magnitude 1
        tiny = lf16.from_fraction(Fraction(1, 256))
        self.assertEqual(tiny, 0x3B80)
        self.assertEqual(lf16.add(ONE, tiny), ONE)
        self.assertEqual(lf16.add(MINUS_ONE, lf16.neg(tiny)), MINUS_ONE)
        # -2 + 2^-8 = -1.99609375 truncates to -1.9921875
        self.assertEqual(lf16.add(0xC000, tiny), 0xBFFF)

    def test_saturation(self):
        self.assertEqual(lf16.add(0x7FFF, 0x7FFF), 0x7FFF)
        self.assertEqual(lf16.add(0xFFFF, 0xFFFF), 0xFFFF)
        self.assertEqual(lf16.add(0x7FFF, 0x7F00), 0x7FFF)

    def test_underflow(self):
        # 2^-126 - (2^-126 + 2^-133) = -2^-133
        self.assertEqual(lf16.add(SMALLEST, 0x8081), 0x0000)
        self.assertEqual(lf16.add(0x0081, 0x8080), 0x0000)


class MulDivTest(unittest.TestCase):
    def test_zero_operands(self):
        # taken literally the field rule would give 0 x 0 = 4.25
        self.assertEqual(lf16.mul(0x0000, 0x0000), 0x0000)
        self.assertEqual(lf16.mul(0x0000, TWO), 0x0000)
        self.assertEqual(lf16.mul(0xC000, 0x8000), 0x0000)
        self.assertEqual(lf16.mul(0x0042, TWO), 0x0000)

    def test_lmul_values(self):
        self.assertEqual(lf16.mul(TWO, TWO), 0x4088)
        self.assertEqual(lf16.value(0x4088), Fraction(17, 4))
        self.assertEqual(lf16.mul(ONE, ONE), 0x3F88)
        self.assertEqual(lf16.mul(0xC000, TWO), 0xC088)
        self.assertEqual(lf16.mul(0xC000, 0xC000), 0x4088)

    def test_mul_underflow_and_saturation(self):
        self.assertEqual(lf16.mul(SMALLEST, SMALLEST), 0x0000)
        # field 0x0080 - 0x3F80 + ... just at the edge
        self.assertEqual(lf16.mul(0x3F78, SMALLEST), SMALLEST)
        self.assertEqual(lf16.mul(0x3F77, SMALLEST), 0x0000)
        self.assertEqual(lf16.mul(0x7F00, 0x7F00), 0x7FFF)
        self.assertEqual(lf16.mul(0xFF00, 0x7F00), 0xFFFF)

    def test_div(self):
        self.assertEqual(lf16.div(0x0000, TWO), 0x0000)
        self.assertEqual(lf16.div(0x0000, 0x0000), 0x0000)
        self.assertEqual(lf16.div(TWO, 0x0000), 0x7FFF)
        self.assertEqual(lf16.div(0xC000, 0x0000), 0xFFFF)
        self.assertEqual(lf16.div(ONE, ONE), 0x3F78)
        self.assertEqual(lf16.div(0xC000, ONE), 0xBFF8)
        self.assertEqual(lf16.div(SMALLEST, 0x7F00), 0x0000)
        self.assertEqual(lf16.div(0x7F00, 0x0100), 0x7FFF)


class Log2Test(unittest.TestCase):
    def test_values(self):
        self.assertEqual(lf16.log2(ONE), 0x0000)
        self.assertEqual(lf16.log2(TWO), ONE)
        self.assertEqual(lf16.log2(0x3F00), MINUS_ONE)
        self.assertEqual(lf16.log2(lf16.from_int(12)), 0x4060)
        self.assertEqual(lf16.log2(lf16.from_int(2 ** 20)), lf16.from_int(20))

    def test_truncation(self):
        # e = 130, f = 5 gives 389/128, nine significant bits
        self.assertEqual(lf16.log2(0x4105), 0x4042)
        # e = 120, f = 3 gives -893/128, truncated toward zero
        self.assertEqual(lf16.log2(0x3C03), 0xC0DF)
        self.assertEqual(lf16.value(0xC0DF), Fraction(-223, 32))


if __name__ == "__main__":
    unittest.main()
