#!/usr/bin/env python3
import os
import struct
import sys
import warnings

import numpy as np

QUIET_NAN = 0x7FC00000
HERE = os.path.dirname(os.path.abspath(__file__))


def to_float(bits):
    return np.frombuffer(struct.pack("<I", bits), dtype=np.float32)[0]


def to_bits(value):
    return struct.unpack("<I", np.float32(value).tobytes())[0]


def flush_subnormal(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


# numpy adds in IEEE binary32 with round to nearest even. The unit's rules are laid on top:
# subnormal operands read as signed zero, a result below 2^-126 becomes zero with the sign of
# the exact result, and every NaN is returned as 0x7FC00000.
def unit_add(a, b):
    a = flush_subnormal(a)
    b = flush_subnormal(b)
    with warnings.catch_warnings():
        warnings.simplefilter("ignore")
        total = np.float32(to_float(a)) + np.float32(to_float(b))
    bits = to_bits(total)
    if np.isnan(total):
        return QUIET_NAN
    return flush_subnormal(bits)


def fp(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def corner_pairs():
    one = fp(0, 127, 0)
    minus_one = fp(1, 127, 0)
    largest = fp(0, 254, 0x7FFFFF)
    smallest_normal = fp(0, 1, 0)
    pairs = [
        # signed zeros
        (0x00000000, 0x80000000),
        (0x80000000, 0x80000000),
        (0x80000000, 0x00000000),
        (0x80000000, one),
        (one, minus_one),
        (minus_one, one),
        # subnormal operands read as zero
        (0x00000001, one),
        (one, 0x007FFFFF),
        (0x807FFFFF, minus_one),
        (0x00400000, 0x80400000),
        (0x80000001, 0x80000001),
        (0x00000001, 0x00000001),
        # results below 2^-126 become signed zero
        (fp(0, 1, 0x400000), fp(1, 1, 0x200000)),
        (fp(1, 1, 0x400000), fp(0, 1, 0x200000)),
        (fp(0, 1, 1), fp(1, 1, 0)),
        (fp(1, 1, 1), fp(0, 1, 0)),
        (fp(0, 2, 0), fp(1, 1, 0x7FFFFF)),
        # results at the smallest normal
        (fp(0, 2, 0), fp(1, 1, 0)),
        (smallest_normal, smallest_normal),
        (fp(1, 2, 1), fp(0, 1, 1)),
        # NaN operands and invalid sums
        (0x7FC00000, one),
        (one, 0x7F800001),
        (0xFFC00001, 0x7F800000),
        (0x7FA00000, 0xFF800000),
        (0x7F800000, 0xFF800000),
        (0xFF800000, 0x7F800000),
        (0x7F800000, 0x7F800000),
        (0xFF800000, 0xFF800000),
        (0x7F800000, minus_one),
        (largest, 0xFF800000),
        (0x00000001, 0xFF800000),
        # overflow to infinity
        (largest, largest),
        (fp(1, 254, 0x7FFFFF), fp(1, 254, 0x7FFFFF)),
        (largest, fp(0, 230, 0)),
        (largest, fp(0, 229, 0)),
        (largest, fp(0, 230, 1)),
        (fp(0, 254, 0x7FFFFE), fp(0, 230, 0)),
        (largest, fp(1, 254, 0x7FFFFF)),
        # ties to even
        (one, fp(0, 103, 0)),
        (fp(0, 127, 1), fp(0, 103, 0)),
        (fp(0, 127, 2), fp(0, 103, 0)),
        (fp(0, 127, 3), fp(1, 103, 0)),
        (fp(0, 128, 1), fp(0, 104, 0)),
        (one, fp(1, 102, 0)),
        (one, fp(1, 102, 1)),
        (one, fp(1, 101, 0)),
        (one, fp(1, 103, 0)),
        # sticky bits beyond the round bit
        (one, fp(0, 103, 1)),
        (one, fp(0, 102, 0x7FFFFF)),
        (one, fp(0, 60, 0x123456)),
        (one, fp(1, 60, 0x123456)),
        (fp(0, 127, 0x7FFFFF), fp(0, 103, 1)),
        (fp(0, 200, 0), fp(1, 20, 5)),
        (fp(1, 200, 0), fp(0, 20, 5)),
        # carry into the next binade
        (fp(0, 127, 0x7FFFFF), fp(0, 104, 0)),
        (fp(0, 127, 0x7FFFFF), fp(0, 127, 0x7FFFFF)),
        (fp(0, 127, 0x7FFFFF), fp(0, 103, 0)),
        (fp(1, 140, 0x7FFFFF), fp(1, 116, 0)),
        # cancellation
        (one, fp(1, 126, 0x7FFFFF)),
        (fp(0, 127, 0x000001), minus_one),
        (fp(0, 150, 0x345678), fp(1, 150, 0x345679)),
        (fp(1, 100, 0x7FFFFF), fp(0, 101, 0)),
        (fp(0, 128, 0), fp(1, 127, 0x7FFFFF)),
        (fp(0, 128, 0x000001), fp(1, 127, 0x7FFFFF)),
        # operands far apart
        (fp(0, 254, 0), fp(0, 1, 0)),
        (fp(0, 1, 0), fp(1, 254, 0)),
        (fp(0, 152, 0), fp(1, 127, 0)),
        (fp(0, 151, 0), fp(1, 127, 0)),
        (fp(0, 150, 0), fp(1, 127, 0)),
        (fp(0, 150, 0x000001), fp(1, 126, 0x7FFFFF)),
        # ordinary values
        (fp(0, 127, 0x400000), fp(0, 128, 0x200000)),
        (fp(1, 130, 0x123456), fp(0, 129, 0x654321)),
        (0x3F800000, 0x3F800001),
        (0x40490FDB, 0xC02DF854),
    ]
    return pairs


def random_operand(rng):
    kind = rng.integers(0, 100)
    if kind < 4:
        return int(rng.choice([0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000]))
    if kind < 8:
        return int(rng.integers(0, 1 << 23)) | (int(rng.integers(0, 2)) << 31)
    if kind < 11:
        return fp(int(rng.integers(0, 2)), 255, int(rng.integers(1, 1 << 23)))
    if kind < 40:
        return fp(int(rng.integers(0, 2)), int(rng.integers(1, 255)), int(rng.integers(0, 1 << 23)))
    if kind < 55:
        return fp(int(rng.integers(0, 2)), int(rng.integers(1, 6)), int(rng.integers(0, 1 << 23)))
    if kind < 65:
        return fp(int(rng.integers(0, 2)), int(rng.integers(250, 255)), int(rng.integers(0, 1 << 23)))
    return fp(int(rng.integers(0, 2)), int(rng.integers(110, 145)), int(rng.integers(0, 1 << 23)))


def random_pairs(rng, count):
    pairs = []
    for _ in range(count):
        a = random_operand(rng)
        if rng.integers(0, 4) == 0:
            # near-cancellation and near-ties: b close to -a or a few binades below
            exponent = (a >> 23) & 0xFF
            if 1 <= exponent <= 254:
                shift = int(rng.integers(0, 30))
                new_exponent = max(1, exponent - shift)
                b = fp(int(rng.integers(0, 2)), new_exponent, (a + int(rng.integers(-3, 4))) & 0x7FFFFF)
            else:
                b = random_operand(rng)
        else:
            b = random_operand(rng)
        pairs.append((a, b))
    return pairs


# Each file holds the count, then per case a, b, a + b and (+0 + a) + b, which is what a
# word holds after it takes a then b.
def write(path, pairs):
    with open(path, "w") as out:
        out.write("// Generated by tests/cases/gen_fp32_cases.py; do not edit.\n")
        out.write("// count, then per case: a b a+b (+0+a)+b\n")
        out.write(f"{len(pairs):08x}\n")
        for a, b in pairs:
            chain = unit_add(unit_add(0, a), b)
            out.write(f"{a:08x} {b:08x} {unit_add(a, b):08x} {chain:08x}\n")


def main():
    rng = np.random.default_rng(20250)
    corners = corner_pairs()
    write(os.path.join(HERE, "fp32_corner_cases.hex"), corners)
    write(os.path.join(HERE, "fp32_add_vectors.hex"), corners + random_pairs(rng, 6000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
