#!/usr/bin/env python3

import argparse
from pathlib import Path

import numpy as np

CANONICAL_NAN = 0x7FC00000
SIGN = 0x80000000
SPECIALS = np.array(
    [
        0x00000000, 0x80000000,              # zeros
        0x7F800000, 0xFF800000,              # infinities
        0x7FC00000, 0xFFC00000,              # quiet NaNs
        0x7F800001, 0xFFBFFFFF,              # signalling NaNs
        0x7FFFFFFF, 0x00000001, 0x80000001,  # largest NaN, smallest subnormals
        0x007FFFFF, 0x807FFFFF,              # largest subnormals
        0x00800000, 0x80800000,              # smallest normals
        0x7F7FFFFF, 0xFF7FFFFF,              # largest finite values
        0x3F800000, 0xBF800000,              # one
    ],
    dtype=np.uint32,
)


def pack(sign, exponent, fraction):
    return ((sign.astype(np.uint32) << 31)
            | (exponent.astype(np.uint32) << 23)
            | fraction.astype(np.uint32))


def random_bits(rng, count):
    return rng.integers(0, 1 << 32, count, dtype=np.uint64).astype(np.uint32)


def random_fraction(rng, count):
    return rng.integers(0, 1 << 23, count, dtype=np.uint32)


def random_sign(rng, count):
    return rng.integers(0, 2, count, dtype=np.uint32)


def random_normals(rng, count):
    a = pack(random_sign(rng, count), rng.integers(1, 255, count), random_fraction(rng, count))
    b = pack(random_sign(rng, count), rng.integers(1, 255, count), random_fraction(rng, count))
    return a, b


def any_patterns(rng, count):
    return random_bits(rng, count), random_bits(rng, count)


def exponent_differences(rng, count):
    # Every alignment distance from 0 to 40, either sign of operation
    exponent = rng.integers(1, 255, count)
    distance = rng.integers(0, 41, count)
    other = np.clip(exponent - distance, 0, 254)
    a = pack(random_sign(rng, count), exponent, random_fraction(rng, count))
    b = pack(random_sign(rng, count), other, random_fraction(rng, count))
    return swap_some(rng, a, b)


def cancellation(rng, count):
    # Opposite signs, close exponents and mostly equal high fraction bits
    exponent = rng.integers(1, 255, count)
    other = np.clip(exponent - rng.integers(0, 3, count), 0, 254)
    fraction = random_fraction(rng, count)
    keep = rng.integers(0, 24, count).astype(np.uint32)
    mask = ((np.uint32(1) << keep) - np.uint32(1)).astype(np.uint32)
    other_fraction = (fraction & ~mask) | (random_fraction(rng, count) & mask)
    sign = random_sign(rng, count)
    a = pack(sign, exponent, fraction)
    b = pack(sign ^ 1, other, other_fraction)
    return swap_some(rng, a, b)


def subnormals(rng, count):
    # Subnormal with subnormal, and subnormal with small normal
    half = count // 2
    a1 = pack(random_sign(rng, half), np.zeros(half, int), random_fraction(rng, half))
    b1 = pack(random_sign(rng, half), np.zeros(half, int), random_fraction(rng, half))
    rest = count - half
    a2 = pack(random_sign(rng, rest), np.zeros(rest, int), random_fraction(rng, rest))
    b2 = pack(random_sign(rng, rest), rng.integers(1, 30, rest), random_fraction(rng, rest))
    return swap_some(rng, np.concatenate([a1, a2]), np.concatenate([b1, b2]))


def subnormal_results(rng, count):
    # Small normals of opposite sign whose difference falls below 2^-126
    exponent = rng.integers(1, 4, count)
    fraction = random_fraction(rng, count)
    delta = rng.integers(0, 1 << 20, count, dtype=np.uint32)
    other_fraction = (fraction ^ delta) & 0x7FFFFF
    sign = random_sign(rng, count)
    a = pack(sign, exponent, fraction)
    b = pack(sign ^ 1, exponent, other_fraction)
    return a, b


def overflow(rng, count):
    sign = random_sign(rng, count)
    a = pack(sign, rng.integers(250, 255, count), random_fraction(rng, count))
    b = pack(sign, rng.integers(250, 255, count), random_fraction(rng, count))
    return a, b


def ties(rng, count):
    # The smaller operand's shifted-out bits are exactly one half ulp, or one
    # half ulp plus the smallest amount, so both tie directions are hit
    exponent = rng.integers(30, 255, count)
    distance = rng.integers(1, 25, count)
    low_mask = (np.int64(1) << distance) - 1
    mantissa = rng.integers(0, 1 << 23, count) | (1 << 23)
    mantissa = (mantissa & ~low_mask) | (np.int64(1) << (distance - 1))
    nudge = (rng.integers(0, 4, count) == 0) & (distance >= 2)
    mantissa[nudge] += 1
    sign = random_sign(rng, count)
    other_sign = sign ^ random_sign(rng, count)
    a = pack(sign, exponent, random_fraction(rng, count))
    b = pack(other_sign, exponent - distance, mantissa & 0x7FFFFF)
    return swap_some(rng, a, b)


def with_specials(rng, count):
    a = SPECIALS[rng.integers(0, SPECIALS.size, count)]
    b = random_bits(rng, count)
    both = rng.integers(0, 4, count) == 0
    b[both] = SPECIALS[rng.integers(0, SPECIALS.size, both.sum())]
    return swap_some(rng, a, b)


def zeros(rng, count):
    # Signed zeros with each other, and exact cancellation of x and -x
    half = count // 2
    a1 = random_sign(rng, half) << 31
    b1 = random_sign(rng, half) << 31
    a2 = random_bits(rng, count - half)
    b2 = a2 ^ np.uint32(SIGN)
    return np.concatenate([a1, a2]), np.concatenate([b1, b2])


def negative_zero_identity(rng, count):
    a = random_bits(rng, count)
    b = np.full(count, SIGN, dtype=np.uint32)
    return swap_some(rng, a, b)


def swap_some(rng, a, b):
    flip = rng.integers(0, 2, a.size).astype(bool)
    first = np.where(flip, b, a).astype(np.uint32)
    second = np.where(flip, a, b).astype(np.uint32)
    return first, second


def expected_sums(a, b):
    with np.errstate(all="ignore"):
        total = a.view(np.float32) + b.view(np.float32)
    bits = total.view(np.uint32).copy()
    bits[np.isnan(total)] = CANONICAL_NAN
    return bits


def main():
    parser = argparse.ArgumentParser(description="Write the FP32 adder test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).with_name("fp32_add_vectors.txt"))
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    groups = [
        (random_normals, 20000),
        (any_patterns, 10000),
        (exponent_differences, 15000),
        (cancellation, 12000),
        (subnormals, 10000),
        (subnormal_results, 6000),
        (overflow, 4000),
        (ties, 10000),
        (with_specials, 5000),
        (zeros, 2000),
        (negative_zero_identity, 8000),
    ]
    operands = [generate(rng, count) for generate, count in groups]
    a = np.concatenate([pair[0] for pair in operands] + [np.repeat(SPECIALS, SPECIALS.size)])
    b = np.concatenate([pair[1] for pair in operands] + [np.tile(SPECIALS, SPECIALS.size)])
    a = a.astype(np.uint32)
    b = b.astype(np.uint32)
    total = expected_sums(a, b)

    with args.output.open("w") as out:
        out.write("// Generated by tests/cases/gen_fp32_vectors.py; a, b and a + b, count first\n")
        out.write(f"{a.size:08x}\n")
        for first, second, result in zip(a.tolist(), b.tolist(), total.tolist()):
            out.write(f"{first:08x} {second:08x} {result:08x}\n")


if __name__ == "__main__":
    main()
