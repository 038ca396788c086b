#!/usr/bin/env python3
"""Writes FP32 fused multiply-add vectors for the reference model's self-test."""

import argparse
import random
import sys
from fractions import Fraction

NX, UF, OF, NV = 1, 2, 4, 8
CANONICAL_NAN = 0x7FC00000
MAGIC = 0x464D4156
MIN_NORMAL = Fraction(1, 2**126)


def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def make(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def integer_bits(number):
    top = number.bit_length() - 1
    return make(0, 127 + top, (number << (23 - top)) - (1 << 23))


def value_of(bits):
    """Exact value of a finite operand, subnormals read as zero."""
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction(0x800000 | fraction) * Fraction(2) ** (exponent - 150)
    return -magnitude if sign else magnitude


def round_value(value):
    """Round a nonzero exact value to binary32, returning bits and flags."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)

    # Exponent of the leading bit
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    # Ties to even on 24 significant bits
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    inexact = rest != 0
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2**24:
        whole = 2**23
        exponent += 1

    rounded = Fraction(whole) * Fraction(2) ** (exponent - 23)
    if rounded < MIN_NORMAL:
        return make(sign, 0, 0), UF | NX
    if exponent > 127:
        return make(sign, 0xFF, 0), OF | NX
    return make(sign, exponent + 127, whole - 2**23), NX if inexact else 0


def fma(a, b, c):
    """Expected bits and flags of a * b + c under the cluster's FP32 rules."""
    operands = [fields(x) for x in (a, b, c)]
    nan = [e == 0xFF and f != 0 for _, e, f in operands]
    signalling = [n and not (f >> 22) for n, (_, _, f) in zip(nan, operands)]
    infinite = [e == 0xFF and f == 0 for _, e, f in operands]
    zero = [e == 0 for _, e, _ in operands]
    product_sign = operands[0][0] ^ operands[1][0]
    c_sign = operands[2][0]

    flags = NV if any(signalling) else 0
    zero_times_infinity = (infinite[0] and zero[1]) or (zero[0] and infinite[1])
    if zero_times_infinity:
        flags |= NV
    if any(nan) or zero_times_infinity:
        return CANONICAL_NAN, flags

    product_infinite = infinite[0] or infinite[1]
    if product_infinite and infinite[2]:
        if product_sign != c_sign:
            return CANONICAL_NAN, NV
        return make(c_sign, 0xFF, 0), 0
    if product_infinite:
        return make(product_sign, 0xFF, 0), 0
    if infinite[2]:
        return make(c_sign, 0xFF, 0), 0

    total = value_of(a) * value_of(b) + value_of(c)
    if total == 0:
        product_zero = zero[0] or zero[1]
        negative = product_zero and zero[2] and product_sign and c_sign
        return make(1 if negative else 0, 0, 0), 0
    return round_value(total)


def random_bits(rng, low, high):
    return make(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def specials(rng):
    values = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
        0x00800000, 0x80800000, 0x00800001, 0x3F800000, 0xBF800000,
        0x3F800001, 0x3FFFFFFF, 0x40000000, 0x7F7FFFFF, 0xFF7FFFFF,
        0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000,
        0x7F800001, 0xFFBFFFFF, 0x7FC00001, 0x1F800000, 0x20000000,
        0x5F800000, 0x33800000, 0x34000000,
    ]
    values += [rng.getrandbits(32) for _ in range(4)]
    return values


def corner_cases(rng):
    cases = []
    pool = specials(rng)
    for a in pool:
        for b in pool:
            cases.append((a, b, rng.choice(pool)))
    return cases


def edge_product(rng, target):
    """Operands whose exact product lies just below 2^target, within a unit in the 25th bit or so."""
    high = rng.randint(1 << 23, (1 << 24) - 1)
    low = ((1 << 47) - 1) // high if rng.randrange(2) else ((1 << 48) - 1) // high
    if not (1 << 23) <= low < (1 << 24):
        low = (1 << 24) - 1
    width = (high * low).bit_length()
    exponents = 300 + target - width
    ea = rng.randint(max(1, exponents - 254), min(254, exponents - 1))
    sign_a, sign_b = rng.getrandbits(1), rng.getrandbits(1)
    a = make(sign_a, ea, high - (1 << 23))
    b = make(sign_b, exponents - ea, low - (1 << 23))
    return a, b


def near_boundaries(rng, count):
    """Products that land near the tiny threshold, overflow or a rounding tie."""
    cases = []
    for _ in range(count):
        kind = rng.randrange(7)
        if kind == 0:
            # Product near 2^-126, c zero or tiny
            ea = rng.randint(1, 126)
            eb = max(1, min(254, 127 - ea + rng.randint(-1, 2)))
            c = rng.choice([0, 0x80000000, random_bits(rng, 1, 3)])
            cases.append((random_bits(rng, ea, ea), random_bits(rng, eb, eb), c))
        elif kind == 1:
            # Product near the largest finite value
            ea = rng.randint(128, 254)
            eb = max(1, min(254, 381 - ea + rng.randint(-1, 1)))
            c = rng.choice([0, random_bits(rng, 250, 254)])
            cases.append((random_bits(rng, ea, ea), random_bits(rng, eb, eb), c))
        elif kind == 2:
            # Cancellation of c against the product
            a = random_bits(rng, 100, 154)
            b = random_bits(rng, 100, 154)
            result, _ = fma(a, b, 0)
            c = (result ^ 0x80000000) ^ rng.choice([0, 1, 2, 0x10, 0x400])
            cases.append((a, b, c))
        elif kind == 3:
            # Exact ties: an odd multiple of 2^s added to c whose unit is 2^(s+1)
            s = rng.randint(-100, 100)
            a = integer_bits(rng.randrange(1, 256, 2)) | rng.getrandbits(1) << 31
            b = make(0, 127 + s, 0)
            c = make(rng.getrandbits(1), 127 + 24 + s, rng.getrandbits(23))
            cases.append((a, b, c))
        elif kind == 4:
            # c far below the product, sticky bits only
            ea = rng.randint(110, 150)
            eb = rng.randint(110, 150)
            c = random_bits(rng, 1, 60)
            cases.append((random_bits(rng, ea, ea), random_bits(rng, eb, eb), c))
        elif kind == 5:
            # Product just below 2^-126 or 2^128, where rounding decides the flags
            a, b = edge_product(rng, rng.choice([-126, 128]))
            cases.append((a, b, rng.choice([0, 0x80000000])))
        else:
            # Product far below c
            c = random_bits(rng, 100, 160)
            cases.append((random_bits(rng, 1, 60), random_bits(rng, 1, 60), c))
    return cases


def uniform(rng, count):
    cases = []
    for _ in range(count):
        if rng.randrange(2):
            cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
        else:
            cases.append((random_bits(rng, 90, 160), random_bits(rng, 90, 160), random_bits(rng, 60, 200)))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="tests/cases/fma_vectors.hex")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--random", type=int, default=1200)
    parser.add_argument("--boundary", type=int, default=1200)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = corner_cases(rng) + near_boundaries(rng, arguments.boundary) + uniform(rng, arguments.random)

    lines = [
        "// Generated by model/gen_fp_vectors.py (seed %d); do not edit." % arguments.seed,
        "// Header: magic, vector count. Then a, b, c, expected a * b + c, flags (NV OF UF NX).",
        "%08x_%024x_%01x" % (MAGIC, len(cases), 0),
    ]
    for a, b, c in cases:
        result, flags = fma(a, b, c)
        lines.append("%08x_%08x_%08x_%08x_%01x" % (a, b, c, result, flags))

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    counts = {}
    for a, b, c in cases:
        _, flags = fma(a, b, c)
        for name, bit in (("NX", NX), ("UF", UF), ("OF", OF), ("NV", NV)):
            if flags & bit:
                counts[name] = counts.get(name, 0) + 1
    print("%s: %d vectors, flag counts %s" % (arguments.output, len(cases), counts), file=sys.stderr)


if __name__ == "__main__":
    main()
