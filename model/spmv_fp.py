from fractions import Fraction

POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000

MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)


def bf16_to_fp32(bits):
    bits &= 0xFFFF
    if (bits >> 7) & 0xFF == 0:
        return (bits & 0x8000) << 16
    return bits << 16


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def is_zero(bits):
    # fp32 subnormals cannot reach the adders, and are read as zero like bf16 ones
    return (bits & 0x7F800000) == 0


def sign_of(bits):
    return (bits >> 31) & 1


def to_fraction(bits):
    if is_nan(bits) or is_inf(bits):
        raise ValueError(f"{bits:08x} is not finite")
    if is_zero(bits):
        return Fraction(0)
    exponent = (bits >> 23) & 0xFF
    significand = (bits & 0x007FFFFF) | 0x00800000
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign_of(bits) else value


def encode(sign, magnitude):
    if magnitude < MIN_NORMAL:
        return sign << 31

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    elif Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    # round to nearest even on 24 significant bits
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    quotient, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        exponent += 1

    if exponent > 127:
        return (sign << 31) | POS_INF
    return (sign << 31) | ((exponent + 127) << 23) | (quotient & 0x007FFFFF)


def bf16_mul(a, x, present=True):
    if not present:
        return NEG_ZERO

    fa = bf16_to_fp32(a)
    fx = bf16_to_fp32(x)
    if is_nan(fa) or is_nan(fx):
        return QNAN

    sign = sign_of(fa) ^ sign_of(fx)
    if is_inf(fa) or is_inf(fx):
        if is_zero(fa) or is_zero(fx):
            return QNAN
        return (sign << 31) | POS_INF
    if is_zero(fa) or is_zero(fx):
        return sign << 31

    product = abs(to_fraction(fa) * to_fraction(fx))
    if product >= OVERFLOW:
        return (sign << 31) | POS_INF
    return encode(sign, product)


def fp32_add(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return a if a == b else QNAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    total = to_fraction(a) + to_fraction(b)
    if total == 0:
        if is_zero(a) and is_zero(b) and sign_of(a) and sign_of(b):
            return NEG_ZERO
        return POS_ZERO
    return encode(1 if total < 0 else 0, abs(total))


def row_sum(products):
    p0, p1, p2, p3 = products
    return fp32_add(fp32_add(p0, p1), fp32_add(p2, p3))
