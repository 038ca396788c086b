#!/usr/bin/env python3
"""Exact reference and test vectors for the vlc_slot unit test."""

import argparse
import random
import sys
from pathlib import Path

OP_ADD = 0x01
OP_SUB = 0x02
OP_AND = 0x03
OP_OR = 0x04
OP_XOR = 0x05
OP_FMA = 0x08
OP_FMAS = 0x09
OP_CMPEQ = 0x10
OP_CMPLT = 0x11
OP_CMPLTU = 0x12

NX = 1
UF = 2
OF = 4
NV = 8

MASK32 = 0xFFFFFFFF
QNAN = 0x7FC00000
TIE_TO_MIN_A = (1 << 23) | (18631 << 9) - (1 << 23)
TIE_TO_MIN_B = (126 << 23) | (1801 << 13) - (1 << 23)


def fp(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def unpack(x):
    sign = x >> 31
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    if exponent == 0:
        return "zero", sign, 0, 0
    if exponent == 0xFF:
        if fraction == 0:
            return "inf", sign, 0, 0
        return ("qnan" if fraction >> 22 else "snan"), sign, 0, 0
    return "num", sign, (1 << 23) | fraction, exponent


def fma(a, b, c):
    """Exact a * b + c with the FP32 rules of the interface specification."""
    kind_a, sign_a, man_a, exp_a = unpack(a)
    kind_b, sign_b, man_b, exp_b = unpack(b)
    kind_c, sign_c, man_c, exp_c = unpack(c)
    kinds = (kind_a, kind_b, kind_c)
    sign_p = sign_a ^ sign_b

    # NaNs and infinities
    inf_times_zero = (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf")
    any_nan = any(k in ("qnan", "snan") for k in kinds)
    product_inf = not any_nan and not inf_times_zero and "inf" in (kind_a, kind_b)
    inf_minus_inf = product_inf and kind_c == "inf" and sign_p != sign_c
    invalid = "snan" in kinds or inf_times_zero or inf_minus_inf
    if any_nan or inf_times_zero or inf_minus_inf:
        return QNAN, NV if invalid else 0
    if product_inf:
        return fp(sign_p, 0xFF, 0), 0
    if kind_c == "inf":
        return fp(sign_c, 0xFF, 0), 0

    # Exact sum, scaled by 2^300 so that every term is an integer
    product = 0
    if kind_a == "num" and kind_b == "num":
        product = man_a * man_b << (exp_a + exp_b)
    addend = 0
    if kind_c == "num":
        addend = man_c << (exp_c + 150)
    total = (-product if sign_p else product) + (-addend if sign_c else addend)
    if total == 0:
        both_zero = product == 0 and addend == 0
        return fp(1 if both_zero and sign_p and sign_c else 0, 0, 0), 0

    # One rounding to 24 bits with unbounded exponent
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    length = magnitude.bit_length()
    exponent = length - 1 - 300
    inexact = False
    if length > 24:
        drop = length - 24
        mantissa = magnitude >> drop
        rest = magnitude - (mantissa << drop)
        half = 1 << (drop - 1)
        inexact = rest != 0
        if rest > half or (rest == half and mantissa & 1):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                exponent += 1
    else:
        mantissa = magnitude << (24 - length)

    if exponent < -126:
        return fp(sign, 0, 0), UF | NX
    if exponent > 127:
        return fp(sign, 0xFF, 0), OF | NX
    return fp(sign, exponent + 127, mantissa), NX if inexact else 0


def signed(x):
    return x - (1 << 32) if x >> 31 else x


def integer(code, sat, a, b):
    if code in (OP_ADD, OP_SUB):
        exact = signed(a) + signed(b) if code == OP_ADD else signed(a) - signed(b)
        overflow = not -(1 << 31) <= exact < (1 << 31)
        if overflow and sat:
            return (0x7FFFFFFF if exact > 0 else 0x80000000), OF
        return exact & MASK32, OF if overflow else 0
    if code == OP_AND:
        return a & b, 0
    if code == OP_OR:
        return a | b, 0
    if code == OP_XOR:
        return a ^ b, 0
    if code == OP_CMPEQ:
        return int(a == b), 0
    if code == OP_CMPLT:
        return int(signed(a) < signed(b)), 0
    if code == OP_CMPLTU:
        return int(a < b), 0
    raise ValueError(f"no reference for code {code:#x}")


def reference(code, sel, sat, src1, src2, scalar):
    if code == OP_FMA:
        return fma(src1, src2, scalar)
    if code == OP_FMAS:
        return fma(src1, scalar, src2)
    return integer(code, sat, src1, scalar if sel else src2)


class Vectors:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.counts = {}

    def add(self, group, code, src1, src2, scalar, sel=None, sat=None):
        rng = self.rng
        sel = rng.getrandbits(1) if sel is None else sel
        sat = rng.getrandbits(1) if sat is None else sat
        result, flags = reference(code, sel, sat, src1, src2, scalar)
        self.lines.append(f"{code:02x} {sel:x} {sat:x} {src1:08x} {src2:08x} {scalar:08x} {result:08x} {flags:x}")
        self.counts[group] = self.counts.get(group, 0) + 1

    def add_fma(self, group, a, b, c):
        """a * b + c as FMA or FMAS, picked at random."""
        if self.rng.getrandbits(1):
            self.add(group, OP_FMA, a, b, c)
        else:
            self.add(group, OP_FMAS, a, c, b)


# FP32 operand values
def rand_fraction(rng):
    style = rng.randrange(6)
    if style == 0:
        return 0
    if style == 1:
        return 0x7FFFFF
    if style == 2:
        # few significant bits, so exact results and ties are common
        return rng.getrandbits(rng.randrange(1, 12)) << rng.randrange(0, 12) & 0x7FFFFF
    if style == 3:
        return (0x7FFFFF ^ rng.getrandbits(rng.randrange(1, 8))) & 0x7FFFFF
    return rng.getrandbits(23)


def rand_normal(rng, exponent):
    return fp(rng.getrandbits(1), exponent, rand_fraction(rng))


def clamp_exp(value):
    return min(254, max(1, value))


def random_fma(vectors, count):
    rng = vectors.rng
    for _ in range(count):
        style = rng.randrange(8)
        if style == 0:
            vectors.add_fma("fma_bits", rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))
            continue
        exp_a = rng.randrange(1, 255)
        exp_b = rng.randrange(1, 255)
        if style in (1, 2, 3):
            # addend within the alignment window of the product
            exp_a = rng.randrange(60, 195)
            exp_b = rng.randrange(60, 195)
            exp_c = clamp_exp(exp_a + exp_b - 127 + rng.randrange(-80, 81))
            group = "fma_window"
        elif style == 4:
            # near cancellation: the addend is minus the rounded product, nudged
            exp_a = rng.randrange(64, 190)
            exp_b = rng.randrange(64, 190)
            a = rand_normal(rng, exp_a)
            b = rand_normal(rng, exp_b)
            rounded, _ = fma(a, b, 0)
            nudge = rng.choice([0, 0, 1, -1, 2, -2, rng.randrange(-4096, 4097)])
            c = (rounded ^ 0x80000000) + nudge & MASK32
            vectors.add_fma("fma_cancel", a, b, c)
            continue
        elif style == 5:
            # results around the flush boundary 2^-126
            exp_a = rng.randrange(1, 254)
            exp_b = max(1, min(254, 127 - exp_a + 127 + rng.randrange(-130, -122)))
            exp_c = rng.choice([0, rng.randrange(1, 6), clamp_exp(exp_a + exp_b - 127 + rng.randrange(-3, 4))])
            group = "fma_tiny"
        elif style == 6:
            # results around the overflow boundary
            exp_a = rng.randrange(100, 255)
            exp_b = clamp_exp(127 - exp_a + 127 + rng.randrange(125, 130))
            exp_c = rng.choice([0, rng.randrange(240, 255), clamp_exp(exp_a + exp_b - 127 + rng.randrange(-3, 4))])
            group = "fma_huge"
        else:
            exp_c = rng.randrange(0, 256)
            group = "fma_wide"
        a = rand_normal(rng, exp_a)
        b = rand_normal(rng, exp_b)
        c = rand_normal(rng, exp_c) if exp_c else fp(rng.getrandbits(1), 0, rng.getrandbits(23) * rng.getrandbits(1))
        vectors.add_fma(group, a, b, c)


def random_integer(vectors, count):
    rng = vectors.rng
    codes = [OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_CMPEQ, OP_CMPLT, OP_CMPLTU]
    interesting = [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x80000001, 0x7FFFFFFE]
    for _ in range(count):
        code = rng.choice(codes)
        values = []
        for _ in range(3):
            if rng.randrange(4) == 0:
                values.append(rng.choice(interesting))
            else:
                values.append(rng.getrandbits(32))
        if rng.randrange(4) == 0:
            values[1] = values[0]
            values[2] = values[0]
        vectors.add("int_random", code, *values)


def directed(vectors):
    pos_zero = 0x00000000
    neg_zero = 0x80000000
    one = 0x3F800000
    minus_one = 0xBF800000
    two = 0x40000000
    pos_inf = 0x7F800000
    neg_inf = 0xFF800000
    qnan = 0x7FC00000
    qnan_payload = 0xFFC12345
    snan = 0x7F800001
    snan_neg = 0xFFA00000
    sub_pos = 0x00000001
    sub_neg = 0x807FFFFF
    max_normal = 0x7F7FFFFF
    min_normal = 0x00800000
    specials = [pos_zero, neg_zero, one, minus_one, two, pos_inf, neg_inf, qnan, qnan_payload,
                snan, snan_neg, sub_pos, sub_neg, max_normal, min_normal, 0xFF7FFFFF, 0x80800000,
                0x3F800001, 0x33800000, 0x4B800000]

    # every combination of special operands
    for a in specials:
        for b in specials:
            for c in specials:
                vectors.add_fma("corner_special", a, b, c)

    # exact cancellation and zero signs
    for value in [one, 0x40490FDB, max_normal, min_normal, 0x1A2B3C4D]:
        vectors.add_fma("corner_cancel", value, one, value ^ 0x80000000)
        vectors.add_fma("corner_cancel", value ^ 0x80000000, one, value)
        vectors.add_fma("corner_cancel", value, minus_one, value)
    for a in [pos_zero, neg_zero, sub_pos, sub_neg]:
        for b in [one, minus_one, pos_zero, neg_zero]:
            for c in [pos_zero, neg_zero, sub_pos, sub_neg]:
                vectors.add_fma("corner_zero", a, b, c)

    # ties to even with an exact product
    # (1 + 2^-23) * (1 + 2^-1) = 1.5 + 1.5 * 2^-23 lies halfway between two floats
    for frac_a in [1, 3, 5, 0x400001, 0x7FFFFF]:
        for frac_b in [0x400000, 0x200000, 0x600000, 0x7FFFFF, 1]:
            for c in [pos_zero, neg_zero, fp(0, 104, 0), fp(1, 104, 0), fp(0, 80, 0), fp(1, 80, 0)]:
                vectors.add_fma("corner_tie", fp(0, 127, frac_a), fp(0, 127, frac_b), c)
                vectors.add_fma("corner_tie", fp(1, 127, frac_a), fp(0, 127, frac_b), c)
    # sum of two floats that lands exactly between neighbours
    for exp_c in range(100, 155):
        vectors.add_fma("corner_tie", fp(0, 127, 1), one, fp(0, exp_c, 0))
        vectors.add_fma("corner_tie", fp(0, 127, 3), one, fp(1, exp_c, 0))
        vectors.add_fma("corner_tie", fp(0, 150, 1), one, fp(0, exp_c + 25, 0x7FFFFF))

    # large exponent differences on both sides, across the whole window
    for delta in range(-80, 81):
        exp_c = clamp_exp(127 + delta)
        for frac in [0, 1, 0x7FFFFF, 0x2AAAAA]:
            vectors.add_fma("corner_align", fp(0, 127, frac), fp(0, 127, 0x7FFFFF), fp(0, exp_c, frac ^ 0x55))
            vectors.add_fma("corner_align", fp(0, 127, frac), fp(0, 127, 0x7FFFFF), fp(1, exp_c, frac ^ 0x55))

    # flush boundary: products around 2^-126, with and without addend
    for frac_a in [0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000]:
        for exp_a in [1, 2, 63, 64, 100]:
            for offset in range(-2, 3):
                exp_b = 127 - exp_a + 1 + offset
                if not 1 <= exp_b <= 254:
                    continue
                for b_frac in [0, 0x7FFFFF, 1]:
                    for c in [pos_zero, neg_zero, min_normal, min_normal | 1 << 31, fp(0, 1, 1)]:
                        vectors.add_fma("corner_flush", fp(0, exp_a, frac_a), fp(0, exp_b, b_frac), c)
                        vectors.add_fma("corner_flush", fp(1, exp_a, frac_a), fp(0, exp_b, b_frac), c)
    # differences of minimum normals
    vectors.add_fma("corner_flush", min_normal, one, 0x80800001)
    vectors.add_fma("corner_flush", 0x00800001, one, 0x80800000)
    vectors.add_fma("corner_flush", fp(0, 1, 0x7FFFFF), one, 0x80800000)
    # 0x3F7FFFFF * 0x00800000 is exactly 2^-127 * (2 - 2^-23), which flushes
    vectors.add_fma("corner_flush", 0x3F7FFFFF, min_normal, pos_zero)
    # 18631 * 2^9 times 1801 * 2^13 is 2^47 - 2^22, so this product is 2^-126 * (1 - 2^-25),
    # a tie that rounds up to the minimum normal
    vectors.add_fma("corner_flush", TIE_TO_MIN_A, TIE_TO_MIN_B, pos_zero)
    vectors.add_fma("corner_flush", TIE_TO_MIN_A | 1 << 31, TIE_TO_MIN_B, neg_zero)
    vectors.add_fma("corner_flush", TIE_TO_MIN_A, TIE_TO_MIN_B, fp(1, 1, 0))
    vectors.add_fma("corner_flush", TIE_TO_MIN_A - 1, TIE_TO_MIN_B, pos_zero)
    vectors.add_fma("corner_flush", TIE_TO_MIN_A, TIE_TO_MIN_B - 1, pos_zero)
    vectors.add_fma("corner_flush", 0x3F7FFFFE, min_normal, pos_zero)
    vectors.add_fma("corner_flush", 0x3F7FFFFF, 0x00800001, pos_zero)

    # overflow boundary
    for frac in [0x7FFFFF, 0x7FFFFE, 0, 1]:
        for exp_b in [127, 128]:
            for c in [pos_zero, max_normal, 0xFF7FFFFF, fp(0, 103, 0), fp(0, 104, 0), fp(0, 104, 1), fp(1, 104, 0)]:
                vectors.add_fma("corner_overflow", fp(0, 254, frac), fp(0, exp_b, 0), c)
                vectors.add_fma("corner_overflow", fp(1, 254, frac), fp(0, exp_b, 0), c)
    vectors.add_fma("corner_overflow", max_normal, one, fp(0, 230, 0))
    vectors.add_fma("corner_overflow", max_normal, one, fp(0, 231, 0))
    vectors.add_fma("corner_overflow", max_normal, two, 0xFF7FFFFF)

    # integer corners
    edges = [0, 1, 2, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFFFFFF, 0xFFFFFFFE, 0x40000000, 0xC0000000]
    for code in [OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_CMPEQ, OP_CMPLT, OP_CMPLTU]:
        for a in edges:
            for b in edges:
                for sat in (0, 1):
                    vectors.add("corner_int", code, a, b, 0x13579BDF, sel=0, sat=sat)
                    vectors.add("corner_int", code, a, 0x2468ACE0, b, sel=1, sat=sat)


def self_check():
    """A few hand-worked results, so that a broken reference fails before it writes anything."""
    checks = [
        (fma(0x3F800000, 0x3F800000, 0x3F800000), (0x40000000, 0)),
        (fma(0x3F800000, 0x3F800000, 0xBF800000), (0x00000000, 0)),
        (fma(0x80000000, 0x3F800000, 0x80000000), (0x80000000, 0)),
        (fma(0x7F800000, 0x00000000, 0x7FC00000), (QNAN, NV)),
        (fma(0x7F800000, 0x3F800000, 0xFF800000), (QNAN, NV)),
        (fma(0x7FC00000, 0x3F800000, 0x3F800000), (QNAN, 0)),
        (fma(0x7F7FFFFF, 0x40000000, 0x00000000), (0x7F800000, OF | NX)),
        (fma(0x00800000, 0x3F000000, 0x00000000), (0x00000000, UF | NX)),
        (fma(0x3F7FFFFF, 0x00800000, 0x00000000), (0x00000000, UF | NX)),
        (fma(TIE_TO_MIN_A, TIE_TO_MIN_B, 0x00000000), (0x00800000, NX)),
        (fma(TIE_TO_MIN_A - 1, TIE_TO_MIN_B, 0x00000000), (0x00000000, UF | NX)),
        (fma(0x3F800001, 0x3FC00000, 0x00000000), (0x3FC00002, NX)),
        (fma(0x00000001, 0x3F800000, 0x3F800000), (0x3F800000, 0)),
        (integer(OP_ADD, 1, 0x7FFFFFFF, 1), (0x7FFFFFFF, OF)),
        (integer(OP_ADD, 0, 0x7FFFFFFF, 1), (0x80000000, OF)),
        (integer(OP_SUB, 1, 0x80000000, 1), (0x80000000, OF)),
        (integer(OP_CMPLT, 0, 0xFFFFFFFF, 0), (1, 0)),
        (integer(OP_CMPLTU, 0, 0xFFFFFFFF, 0), (0, 0)),
    ]
    for number, (got, want) in enumerate(checks):
        if got != want:
            sys.exit(f"reference self-check {number} failed: got {got[0]:08x}/{got[1]:x}, want {want[0]:08x}/{want[1]:x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="vector file to write")
    parser.add_argument("--fma", type=int, default=200000, help="random FMA and FMAS vectors")
    parser.add_argument("--int", type=int, default=20000, help="random integer vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    self_check()
    vectors = Vectors(random.Random(args.seed))
    directed(vectors)
    random_fma(vectors, args.fma)
    random_integer(vectors, args.int)
    vectors.rng.shuffle(vectors.lines)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(vectors.lines) + "\n")
    for group in sorted(vectors.counts):
        print(f"{group:16s} {vectors.counts[group]:8d}")
    print(f"{'total':16s} {len(vectors.lines):8d}  -> {args.out}")


if __name__ == "__main__":
    main()
