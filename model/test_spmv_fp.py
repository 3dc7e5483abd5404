import math
import random
import struct
import unittest

from model.spmv_fp import (NEG_INF, NEG_ZERO, POS_INF, POS_ZERO, QNAN, bf16_mul, bf16_to_fp32,
                           fp32_add, row_sum)


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def float_to_bits(value):
    # rounding a sum of two singles to double and then to single gives the correctly rounded
    # single, because a double holds more than twice the single precision plus two bits
    try:
        bits = struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return NEG_INF if value < 0 else POS_INF
    if math.isnan(value):
        return QNAN
    if (bits & 0x7F800000) == 0:
        return bits & 0x80000000
    return bits


def reference_add(a, b):
    return float_to_bits(bits_to_float(a) + bits_to_float(b))


def reference_mul(a, x):
    fa = bits_to_float(bf16_to_fp32(a))
    fx = bits_to_float(bf16_to_fp32(x))
    product = fa * fx
    if math.isnan(product):
        return QNAN
    if not math.isinf(product) and abs(product) >= 2.0 ** 128:
        return NEG_INF if product < 0 else POS_INF
    return float_to_bits(product)


def random_normal(rng, low=-126, high=127):
    exponent = rng.randint(low, high)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


class Bf16Input(unittest.TestCase):

    def test_normal_shifts(self):
        self.assertEqual(bf16_to_fp32(0x3F80), 0x3F800000)
        self.assertEqual(bf16_to_fp32(0xC0A0), 0xC0A00000)
        self.assertEqual(bf16_to_fp32(0x7F80), POS_INF)
        self.assertEqual(bf16_to_fp32(0x7FC1), 0x7FC10000)

    def test_subnormal_reads_as_zero(self):
        self.assertEqual(bf16_to_fp32(0x0001), POS_ZERO)
        self.assertEqual(bf16_to_fp32(0x807F), NEG_ZERO)
        self.assertEqual(bf16_to_fp32(0x8000), NEG_ZERO)


class Multiply(unittest.TestCase):

    def test_exact_products(self):
        self.assertEqual(bf16_mul(0x3FC0, 0x3FC0), 0x40100000)
        self.assertEqual(bf16_mul(0x3F81, 0x3F81), 0x3F820200)
        self.assertEqual(bf16_mul(0xBF80, 0x4040), 0xC0400000)
        self.assertEqual(bf16_mul(0x7F7F, 0x3F00), 0x7EFF0000)

    def test_zero_sign(self):
        self.assertEqual(bf16_mul(0x8000, 0x4040), NEG_ZERO)
        self.assertEqual(bf16_mul(0x8000, 0xC040), POS_ZERO)
        self.assertEqual(bf16_mul(0x8001, 0x4000), NEG_ZERO)

    def test_specials(self):
        self.assertEqual(bf16_mul(0x3F80, 0x7F80), POS_INF)
        self.assertEqual(bf16_mul(0xBF80, 0x7F80), NEG_INF)
        self.assertEqual(bf16_mul(0x0000, 0x7F80), QNAN)
        self.assertEqual(bf16_mul(0x0001, 0xFF80), QNAN)
        self.assertEqual(bf16_mul(0x7F81, 0x3F80), QNAN)
        self.assertEqual(bf16_mul(0x3F80, 0xFFC0), QNAN)

    def test_overflow_and_flush(self):
        self.assertEqual(bf16_mul(0x7F00, 0x4000), POS_INF)
        self.assertEqual(bf16_mul(0x7F00, 0xC000), NEG_INF)
        self.assertEqual(bf16_mul(0x7F7F, 0x3F80), 0x7F7F0000)
        self.assertEqual(bf16_mul(0x0080, 0x3F00), POS_ZERO)
        self.assertEqual(bf16_mul(0x8080, 0x3F00), NEG_ZERO)
        self.assertEqual(bf16_mul(0x0080, 0x3F80), 0x00800000)

    def test_absent_position(self):
        self.assertEqual(bf16_mul(0x3F80, 0x7F80, present=False), NEG_ZERO)
        self.assertEqual(bf16_mul(0x0000, 0x7FC0, present=False), NEG_ZERO)
        self.assertEqual(bf16_mul(0x7F80, 0x0000, present=False), NEG_ZERO)

    def test_against_host_float(self):
        rng = random.Random(11)
        for _ in range(20000):
            a = rng.getrandbits(16)
            x = rng.getrandbits(16)
            with self.subTest(a=hex(a), x=hex(x)):
                self.assertEqual(bf16_mul(a, x), reference_mul(a, x))


class Add(unittest.TestCase):

    def test_simple(self):
        self.assertEqual(fp32_add(0x3F800000, 0x3F800000), 0x40000000)
        self.assertEqual(fp32_add(0x3F800000, 0xC0000000), 0xBF800000)

    def test_ties_to_even(self):
        self.assertEqual(fp32_add(0x3F800000, 0x33800000), 0x3F800000)
        self.assertEqual(fp32_add(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(fp32_add(0xBF800001, 0xB3800000), 0xBF800002)
        self.assertEqual(fp32_add(0x3F800000, 0x33C00000), 0x3F800001)
        self.assertEqual(fp32_add(0x3F800000, 0x33400000), 0x3F800000)

    def test_overflow(self):
        self.assertEqual(fp32_add(0x7F7FFFFF, 0x7F7FFFFF), POS_INF)
        self.assertEqual(fp32_add(0xFF7FFFFF, 0xFF000000), NEG_INF)
        self.assertEqual(fp32_add(0x7F7FFFFF, 0x73000000), POS_INF)
        self.assertEqual(fp32_add(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)

    def test_exact_zero_sign(self):
        self.assertEqual(fp32_add(0x40490FDB, 0xC0490FDB), POS_ZERO)
        self.assertEqual(fp32_add(0xC0490FDB, 0x40490FDB), POS_ZERO)
        self.assertEqual(fp32_add(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp32_add(POS_ZERO, NEG_ZERO), POS_ZERO)
        self.assertEqual(fp32_add(NEG_ZERO, POS_ZERO), POS_ZERO)
        self.assertEqual(fp32_add(NEG_ZERO, 0xBF800000), 0xBF800000)

    def test_flush_boundary(self):
        self.assertEqual(fp32_add(0x01000000, 0x81400000), 0x80800000)
        self.assertEqual(fp32_add(0x01000000, 0x81400001), 0x80800002)
        self.assertEqual(fp32_add(0x01000000, 0x813FFFFF), NEG_ZERO)
        self.assertEqual(fp32_add(0x00800001, 0x80800000), POS_ZERO)
        self.assertEqual(fp32_add(0x80800001, 0x00800000), NEG_ZERO)

    def test_infinities_and_nan(self):
        self.assertEqual(fp32_add(POS_INF, NEG_INF), QNAN)
        self.assertEqual(fp32_add(NEG_INF, POS_INF), QNAN)
        self.assertEqual(fp32_add(POS_INF, POS_INF), POS_INF)
        self.assertEqual(fp32_add(NEG_INF, 0x7F7FFFFF), NEG_INF)
        self.assertEqual(fp32_add(0x3F800000, POS_INF), POS_INF)
        self.assertEqual(fp32_add(0x7FC12345, 0x3F800000), QNAN)
        self.assertEqual(fp32_add(POS_INF, 0xFF800001), QNAN)

    def test_against_host_float(self):
        rng = random.Random(7)
        for _ in range(30000):
            a = random_normal(rng)
            mode = rng.randrange(4)
            if mode == 0:
                b = random_normal(rng)
            elif mode == 1:
                exponent = ((a >> 23) & 0xFF) - 127 + rng.randint(-26, 26)
                b = random_normal(rng, max(-126, min(127, exponent)), max(-126, min(127, exponent)))
            elif mode == 2:
                b = (a ^ 0x80000000) + rng.randint(-3, 3)
            else:
                b = random_normal(rng, -126, -120)
                a = random_normal(rng, -126, -120)
            with self.subTest(a=hex(a), b=hex(b)):
                self.assertEqual(fp32_add(a, b), reference_add(a, b))


class RowSum(unittest.TestCase):

    def test_order(self):
        one = 0x3F800000
        half_ulp = 0x33800000
        self.assertEqual(row_sum([one, half_ulp, half_ulp, half_ulp]), 0x3F800001)

    def test_absent_row_keeps_negative_zero(self):
        products = [bf16_mul(0x3F80, 0x7F80, present=False)] * 4
        self.assertEqual(row_sum(products), NEG_ZERO)
        self.assertEqual(fp32_add(NEG_ZERO, row_sum(products)), NEG_ZERO)
        self.assertEqual(fp32_add(0x3F800000, row_sum(products)), 0x3F800000)


if __name__ == "__main__":
    unittest.main()
