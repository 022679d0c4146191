"""Bit-exact arithmetic of Lacombe-TVA.

Every rounding step of the unit is defined here with integer operations, so
that the RTL can be checked against it bit for bit.  Fixed-point quantities
are Python integers with an implied binary point:

  mag9   E4M3 magnitude in units of 2^-9 (signed int)
  fix18  products, partials, scores and log-sum-exp values in units of 2^-18
"""

from fractions import Fraction

import mpmath

mpmath.mp.dps = 60

FRAC = 18
ONE = 1 << FRAC

# E4M3 decode
# There are no special codes: S.1111.111 reads as +-480.


def e4m3_mag9(code):
    sign = (code >> 7) & 1
    exp = (code >> 3) & 0xF
    man = code & 7
    if exp == 0:
        mag = man
    else:
        mag = (8 + man) << (exp - 1)
    return -mag if sign else mag


def e4m3_product(a, b):
    return e4m3_mag9(a) * e4m3_mag9(b)


# FP32 and BF16 rounding of exact values


def _floor_log2(mag):
    exp = mag.numerator.bit_length() - mag.denominator.bit_length()
    while Fraction(2) ** exp > mag:
        exp -= 1
    while Fraction(2) ** (exp + 1) <= mag:
        exp += 1
    return exp


def _round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    return whole


def _encode_float(value, man_bits, bias, exp_bits):
    """Round an exact value to nearest even and encode it.

    Exact zero is +0.  A nonzero value keeps its sign, also when it rounds to
    zero.  Overflow gives infinity.
    """
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    mag = -value if sign else value
    exp = max(_floor_log2(mag), 1 - bias)
    count = _round_half_even(mag / Fraction(2) ** (exp - man_bits))
    if count >= 1 << (man_bits + 1):
        count >>= 1
        exp += 1
    all_ones = (1 << exp_bits) - 1
    if count < 1 << man_bits:
        code = count
    elif exp + bias >= all_ones:
        code = all_ones << man_bits
    else:
        code = ((exp + bias) << man_bits) | (count - (1 << man_bits))
    return (sign << (man_bits + exp_bits)) | code


def fp32_from_fraction(value):
    return _encode_float(value, 23, 127, 8)


def fp32_from_fix18(x):
    """Round x * 2^-18 once to FP32.  Zero is +0."""
    return fp32_from_fraction(Fraction(x, ONE))


def bf16_from_fraction(value):
    """Round an exact value once to BF16."""
    return _encode_float(value, 7, 127, 8)


def fp32_value(bits):
    """Exact value of a finite FP32 code as a Fraction; None for inf or NaN."""
    sign = (bits >> 31) & 1
    exp = (bits >> 23) & 0xFF
    man = bits & 0x7FFFFF
    if exp == 0xFF:
        return None
    if exp == 0:
        val = Fraction(man) * Fraction(2) ** -149
    else:
        val = Fraction(man + (1 << 23)) * Fraction(2) ** (exp - 150)
    return -val if sign else val


def bf16_value(bits):
    """Exact value of a BF16 code.  Exponent 255 is read as a finite binade."""
    sign = (bits >> 15) & 1
    exp = (bits >> 7) & 0xFF
    man = bits & 0x7F
    if exp == 0:
        val = Fraction(man) * Fraction(2) ** -133
    else:
        val = Fraction(man + 128) * Fraction(2) ** (exp - 134)
    return -val if sign else val


# Scores


def score_fp32(center_sum):
    """FP32 score of the exact 44-bit center sum (units 2^-18)."""
    return fp32_from_fix18(center_sum)


def fp32_to_fix18_exact(bits):
    """A score or running maximum back to fix18.  Scores lie on the grid."""
    val = fp32_value(bits)
    scaled = val * ONE
    assert scaled.denominator == 1, "score off the 2^-18 grid"
    return int(scaled)


LFIX_MIN = -(1 << 47)
LFIX_MAX = (1 << 47) - 1


def fp32_to_lfix(bits):
    """A prefix log-sum-exp to fix18, rounded to nearest even and saturated.

    Returns (value, kind) with kind 'num', 'neginf' or 'bad' (+inf or NaN).
    """
    exp = (bits >> 23) & 0xFF
    if exp == 0xFF:
        if bits == 0xFF800000:
            return (0, 'neginf')
        return (0, 'bad')
    whole = _round_half_even(fp32_value(bits) * ONE)
    return (min(max(whole, LFIX_MIN), LFIX_MAX), 'num')


# Probabilities: p = 2^d rounded once to E4M3, d = s - m <= 0 in fix18
# The comparison thresholds are exact.  The only tie is 2^-10, halfway
# between 0 and the smallest subnormal, which goes to the even code 0.

E4M3_ONE = 0x38


def _p_thresholds():
    values = [Fraction(e4m3_mag9(c), 512) for c in range(E4M3_ONE + 1)]
    table = []
    for code in range(1, E4M3_ONE + 1):
        mid = (values[code - 1] + values[code]) / 2
        exact = mpmath.log(mpmath.mpf(mid.numerator) / mid.denominator, 2) * ONE
        nearest = int(mpmath.nint(exact))
        if abs(exact - nearest) < mpmath.mpf(10) ** -30:
            threshold = nearest if code % 2 == 0 else nearest + 1
        else:
            threshold = int(mpmath.ceil(exact))
        table.append(threshold)
    return table


P_THRESHOLDS = _p_thresholds()


def prob_code(d):
    """E4M3 code of 2^(d * 2^-18), for d <= 0."""
    assert d <= 0
    return sum(1 for t in P_THRESHOLDS if d >= t)


# Base-2 logarithm and exponential, piecewise linear on 64 segments

LOG2_A = [int(mpmath.nint(ONE * mpmath.log(1 + mpmath.mpf(i) / 64, 2))) for i in range(64)] + [ONE]
EXP2_C = [int(mpmath.nint((1 << 15) * mpmath.power(2, mpmath.mpf(i) / 64))) for i in range(64)] + [1 << 16]


def log2_fix(x):
    """log2 of an integer 1 <= x < 2^17, in fix18."""
    assert 1 <= x < (1 << 17)
    exp = x.bit_length() - 1
    frac15 = ((x << 15) >> exp) & 0x7FFF
    index = frac15 >> 9
    step = frac15 & 0x1FF
    slope = LOG2_A[index + 1] - LOG2_A[index]
    return (exp << FRAC) + LOG2_A[index] + ((slope * step) >> 9)


def exp2_weight(y):
    """2^(y * 2^-18) for y <= 0 as a weight (M, E): value M * 2^-(15 + E).

    M lies in [2^15, 2^16).  A weight whose E would pass 127 is (0, 0).
    """
    assert y <= 0
    whole = y >> FRAC
    frac = y - (whole << FRAC)
    index = frac >> 12
    step = frac & 0xFFF
    slope = EXP2_C[index + 1] - EXP2_C[index]
    man = EXP2_C[index] + ((slope * step) >> 12)
    exp = -whole
    if exp > 127:
        return (0, 0)
    return (man, exp)


def softplus_fix(x):
    """log2(1 + 2^-x) for x >= 0, all in fix18."""
    assert x >= 0
    man, exp = exp2_weight(-x)
    small = man >> exp if exp < 32 else 0
    return log2_fix((1 << 15) + small) - (15 << FRAC)


def weight_value(weight):
    man, exp = weight
    return Fraction(man, 1 << (15 + exp))


def pack_weight(weight):
    """23-bit weight field: [15:0] M, [22:16] E."""
    man, exp = weight
    return (exp << 16) | man


# Merge weights and output log-sum-exp


def merge_weights(m_fix, l9, pfx_lse_bits, pfx_empty):
    """Weights for one node.

    m_fix  the node's running maximum score (fix18)
    l9     the sum of its probabilities in units of 2^-9 (at least 512)
    Returns (w_acc, w_pfx, lse_bits, bad) where bad marks a prefix LSE of
    +inf or NaN, which is then left out of the merge.
    """
    tree_lse = m_fix + log2_fix(l9) - (9 << FRAC)
    pfx, kind = fp32_to_lfix(pfx_lse_bits)
    bad = kind == 'bad'
    if pfx_empty or kind != 'num':
        lse = tree_lse
        w_pfx = (0, 0)
    else:
        if tree_lse >= pfx:
            lse = tree_lse + softplus_fix(tree_lse - pfx)
        else:
            lse = pfx + softplus_fix(pfx - tree_lse)
        w_pfx = exp2_weight(pfx - lse)
    w_acc = exp2_weight(m_fix - lse)
    return (w_acc, w_pfx, fp32_from_fix18(lse), bad)


def merge_output(acc, w_acc, pfx_bf16, w_pfx):
    """One output dim: acc * w_acc + pfx * w_pfx, summed exactly, rounded once to BF16."""
    total = Fraction(acc, ONE) * weight_value(w_acc) + bf16_value(pfx_bf16) * weight_value(w_pfx)
    return bf16_from_fraction(total)


def _self_test():
    assert e4m3_mag9(0x38) == 512
    assert e4m3_mag9(0x7F) == 480 * 512
    assert e4m3_mag9(0x01) == 1
    assert e4m3_mag9(0x81) == -1
    assert prob_code(0) == E4M3_ONE
    assert prob_code(-10 * ONE) == 0
    assert prob_code(-10 * ONE + 1) == 1
    assert prob_code(-9 * ONE) == 1
    assert prob_code(-ONE) == 0x30
    assert fp32_from_fix18(ONE) == 0x3F800000
    assert fp32_from_fix18(-3 * ONE) == 0xC0400000
    assert fp32_from_fix18(0) == 0
    assert fp32_from_fix18(1) == 0x36800000
    assert fp32_from_fix18((1 << 42) + 1) == 0x4B800000
    assert fp32_from_fix18((1 << 42) + (1 << 18) + (1 << 17)) == 0x4B800001
    assert fp32_from_fix18((1 << 42) + (1 << 18)) == 0x4B800000
    assert fp32_from_fraction(Fraction(2) ** -149) == 1
    assert fp32_from_fraction(Fraction(2) ** -150) == 0
    assert fp32_from_fraction(-Fraction(3) * Fraction(2) ** -150) == 0x80000002
    assert bf16_from_fraction(Fraction(2) ** 128) == 0x7F80
    assert bf16_from_fraction(Fraction(1)) == 0x3F80
    assert bf16_from_fraction(Fraction(-1, 2)) == 0xBF00
    assert bf16_from_fraction(Fraction(257, 256)) == 0x3F80
    assert bf16_from_fraction(Fraction(259, 256)) == 0x3F82
    assert log2_fix(1) == 0
    assert log2_fix(512) == 9 * ONE
    assert exp2_weight(0) == (1 << 15, 0)
    assert exp2_weight(-ONE) == (1 << 15, 1)
    assert softplus_fix(0) == ONE
    for d in range(-12 * ONE, 1, 4099):
        exact = mpmath.power(2, mpmath.mpf(d) / ONE)
        got = Fraction(e4m3_mag9(prob_code(d)), 512)
        below = Fraction(e4m3_mag9(max(prob_code(d) - 1, 0)), 512)
        assert abs(mpmath.mpf(got.numerator) / got.denominator - exact) <= abs(mpmath.mpf(below.numerator) / below.denominator - exact) or prob_code(d) == 0
    return True


if __name__ == "__main__":
    print("self test", _self_test())
    print("p thresholds", P_THRESHOLDS[:4], "...", P_THRESHOLDS[-2:])
