#!/usr/bin/env python3
# The vector file is committed, so it is kept to at most 20,000 vectors (about 500 kB).

import argparse
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

MAX_VECTORS = 20000
SEED = 20250
CANONICAL_NAN = 0x7FC00000
OUTPUT = Path(__file__).resolve().parent.parent / "cases" / "fp32_add_unit_vectors.hex"


# REFERENCE

def decode(bits):
    """Returns ("nan"|"inf"|"zero"|"normal", sign, value) with subnormals taken as zero."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return ("nan" if fraction else "inf", sign, None)
    if exponent == 0:
        return ("zero", sign, Fraction(0))
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return ("normal", sign, -value if sign else value)


def encode_finite(value):
    """Rounds a nonzero exact value to binary32, nearest even, with tiny results as zero."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    scale = 0
    while magnitude >= 2:
        magnitude /= 2
        scale += 1
    while magnitude < 1:
        magnitude *= 2
        scale -= 1
    if scale < -126:
        return sign << 31, "tiny"
    scaled = magnitude * (1 << 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand
    kind = "exact" if remainder == 0 else "inexact"
    if remainder == Fraction(1, 2):
        kind = "tie"
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        scale += 1
    biased = scale + 127
    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000, "overflow"
    return (sign << 31) | (biased << 23) | (significand - (1 << 23)), kind


def fadd(a, b):
    """Returns (result bits, outcome class) for one FADD."""
    kind_a, sign_a, value_a = decode(a)
    kind_b, sign_b, value_b = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return CANONICAL_NAN, "nan"
    if kind_a == "inf" and kind_b == "inf":
        if sign_a != sign_b:
            return CANONICAL_NAN, "nan"
        return (sign_a << 31) | 0x7F800000, "infinity"
    if kind_a == "inf":
        return (sign_a << 31) | 0x7F800000, "infinity"
    if kind_b == "inf":
        return (sign_b << 31) | 0x7F800000, "infinity"
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31, "zeros"
    exact = value_a + value_b
    if exact == 0:
        return 0, "cancel"
    return encode_finite(exact)


# SELF-CHECKS

HAND_CASES = [
    (0x3F800000, 0x3F800000, 0x40000000),  # 1 + 1
    (0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24, tie to even below
    (0x3F800001, 0x33800000, 0x3F800002),  # tie to even above
    (0x3F800000, 0x33800001, 0x3F800001),  # just over half an ulp
    (0x3FFFFFFF, 0x33800000, 0x40000000),  # rounding carries into the exponent
    (0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFF),  # carry out of the add, exact
    (0x4B7FFFFF, 0x3F800000, 0x4B800000),  # 2^24 - 1 + 1
    (0x4B800000, 0x3F800000, 0x4B800000),  # 2^24 + 1, tie to even
    (0x4B800001, 0x3F800000, 0x4B800002),  # 2^24 + 2 + 1, tie to even above
    (0x3F800000, 0xBF800000, 0x00000000),  # exact cancellation is +0
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x3F800000, 0xBF7FFFFF, 0x33800000),  # 1 - (1 - 2^-24)
    (0x3F800000, 0xB3800001, 0x3F7FFFFF),  # 1 - just over 2^-24
    (0x3F800000, 0xB3000000, 0x3F800000),  # 1 - 2^-25, tie to even
    (0x00000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000001, 0x00000000, 0x00000000),  # subnormal as +0
    (0x80000001, 0x80000000, 0x80000000),  # subnormal as -0
    (0x80000001, 0x00000000, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x3F800000),
    (0x007FFFFF, 0x00800000, 0x00800000),
    (0x00800001, 0x80800000, 0x00000000),  # 2^-149 is tiny
    (0x80800001, 0x00800000, 0x80000000),  # tiny keeps the exact sign
    (0x01000000, 0x80800000, 0x00800000),  # exactly 2^-126 stays
    (0x00FFFFFF, 0x80800001, 0x00000000),  # below 2^-126 after cancellation
    (0x00800000, 0x00800000, 0x01000000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),  # overflow
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),  # half an ulp at the top rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0x7F7FFFFF, 0xF3000000, 0x7F7FFFFE),  # tie below the top, to even
    (0x7F800000, 0x3F800000, 0x7F800000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xFF800000, CANONICAL_NAN),
    (0x7F800001, 0x00000000, CANONICAL_NAN),
    (0xFFC12345, 0x7F800000, CANONICAL_NAN),
    (0x3F800000, 0xFFFFFFFF, CANONICAL_NAN),
    (0x7F800000, 0x00000001, 0x7F800000),
    (0x40490FDB, 0xC0490FDB, 0x00000000),
    (0x4CBEBC20, 0xCCBEBC1F, 0x41000000),  # 100000000 - 99999992
]


def self_check():
    for a, b, expected in HAND_CASES:
        result, _ = fadd(a, b)
        assert result == expected, f"{a:08x} + {b:08x}: {result:08x}, expected {expected:08x}"
        swapped, _ = fadd(b, a)
        assert swapped == result, f"{a:08x} + {b:08x} is not commutative"


def numpy_check(vectors):
    """Holds the reference to numpy wherever the flush rules do not apply."""
    a = np.array([v[0] for v in vectors], dtype=np.uint32)
    b = np.array([v[1] for v in vectors], dtype=np.uint32)
    with np.errstate(all="ignore"):
        native = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
    compared = 0
    for (va, vb, expected), got in zip(vectors, native.tolist()):
        operands_normal = all(((x >> 23) & 0xFF) != 0 or (x & 0x7FFFFF) == 0 for x in (va, vb))
        native_exponent = (got >> 23) & 0xFF
        native_fraction = got & 0x7FFFFF
        if not operands_normal:
            continue
        if native_exponent == 0 and native_fraction != 0:
            continue
        if native_exponent == 0xFF and native_fraction != 0:
            assert expected == CANONICAL_NAN, f"{va:08x} + {vb:08x}: NaN expected"
        else:
            assert expected == got, f"{va:08x} + {vb:08x}: {expected:08x}, numpy {got:08x}"
        compared += 1
    return compared


# VECTORS

def random_normal(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = int(rng.integers(1, 255))
    if sign is None:
        sign = int(rng.integers(0, 2))
    return (sign << 31) | (exponent << 23) | int(rng.integers(0, 1 << 23))


def special_values():
    values = [
        0x00000000, 0x00000001, 0x007FFFFF, 0x00400000,
        0x00800000, 0x00800001, 0x00FFFFFF, 0x01000000,
        0x33800000, 0x34000000, 0x3F000000, 0x3F7FFFFF,
        0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x40000000,
        0x4B800000, 0x7E800000, 0x7F000000, 0x7F7FFFFE,
        0x7F7FFFFF, 0x7F800000, 0x7F800001, 0x7FC00000,
        0x7FFFFFFF,
    ]
    return values + [v | 0x80000000 for v in values]


def build_vectors(rng, scale):
    pairs = [(a, b) for a, b, _ in HAND_CASES]

    # every pair of special encodings
    specials = special_values()
    pairs += [(a, b) for a in specials for b in specials]

    # any bits
    pairs += [(int(x), int(y)) for x, y in rng.integers(0, 1 << 32, size=(2500 * scale, 2), dtype=np.uint64)]

    # every alignment distance up to 34, both signs
    for _ in range(6800 * scale):
        a = random_normal(rng, int(rng.integers(35, 220)))
        distance = int(rng.integers(0, 35))
        b = random_normal(rng, ((a >> 23) & 0xFF) - distance)
        pairs.append((a, b) if rng.integers(0, 2) else (b, a))

    # cancellation, near and exact
    for _ in range(1800 * scale):
        a = random_normal(rng, int(rng.integers(2, 254)))
        step = 0 if rng.integers(0, 4) == 0 else int(rng.integers(-40, 41))
        b = ((a ^ 0x80000000) & 0xFF800000) | (((a & 0x7FFFFF) + step) & 0x7FFFFF)
        pairs.append((a, b))

    # rounding ties and carries out of rounding
    ties = 0
    while ties < 1500 * scale:
        exponent = int(rng.integers(30, 250))
        a = random_normal(rng, exponent)
        if rng.integers(0, 2):
            a |= 0x7FFFF0
        distance = int(rng.integers(22, 27))
        low_bits = int(rng.integers(0, 4)) << int(rng.integers(0, 21))
        b = (int(rng.integers(0, 2)) << 31) | ((exponent - distance) << 23) | low_bits
        if fadd(a, b)[1] == "tie":
            pairs.append((a, b))
            ties += 1

    # overflow near the top
    for _ in range(800 * scale):
        a = random_normal(rng, int(rng.integers(253, 255)))
        b = random_normal(rng, int(rng.integers(246, 255)), sign=a >> 31)
        pairs.append((a, b))

    # results near and below 2^-126
    for _ in range(1500 * scale):
        a = random_normal(rng, int(rng.integers(1, 4)))
        same_sign = rng.integers(0, 4) == 0
        b = random_normal(rng, int(rng.integers(1, 4)), sign=a >> 31 if same_sign else 1 - (a >> 31))
        pairs.append((a, b))

    # subnormal operands
    for _ in range(700 * scale):
        a = (int(rng.integers(0, 2)) << 31) | int(rng.integers(1, 1 << 23))
        b = random_normal(rng) if rng.integers(0, 3) else (int(rng.integers(0, 2)) << 31) | int(rng.integers(0, 1 << 23))
        pairs.append((a, b) if rng.integers(0, 2) else (b, a))

    # NaN and infinity with anything
    for _ in range(500 * scale):
        if rng.integers(0, 2):
            a = (int(rng.integers(0, 2)) << 31) | 0x7F800000 | int(rng.integers(1, 1 << 23))
        else:
            a = (int(rng.integers(0, 2)) << 31) | 0x7F800000
        b = int(rng.integers(0, 1 << 32))
        pairs.append((a, b) if rng.integers(0, 2) else (b, a))

    return [(a, b, fadd(a, b)[0]) for a, b in pairs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=int, default=1, help="multiplies the random vectors")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    self_check()
    rng = np.random.default_rng(arguments.seed)
    vectors = build_vectors(rng, arguments.scale)
    if arguments.output.resolve() == OUTPUT and len(vectors) > MAX_VECTORS:
        sys.exit(f"{len(vectors)} vectors, over the limit of {MAX_VECTORS}")
    compared = numpy_check(vectors)

    outcomes = {}
    for a, b, _ in vectors:
        outcome = fadd(a, b)[1]
        outcomes[outcome] = outcomes.get(outcome, 0) + 1
    for outcome in ("tie", "inexact", "exact", "cancel", "tiny", "zeros", "overflow", "infinity", "nan"):
        if outcomes.get(outcome, 0) < 50:
            sys.exit(f"only {outcomes.get(outcome, 0)} vectors of outcome {outcome}")

    lines = [
        "// Generated by tests/arith/fp32_add_gen.py. Do not edit.",
        "// Entry 0 holds the vector count, then each entry is {a, b, sum}.",
        f"{len(vectors):024x}",
    ]
    lines += [f"{a:08x}{b:08x}{s:08x}" for a, b, s in vectors]
    arguments.output.write_text("\n".join(lines) + "\n")

    summary = ", ".join(f"{k} {v}" for k, v in sorted(outcomes.items()))
    print(f"{len(vectors)} vectors ({summary}), {compared} matched numpy, {len(HAND_CASES)} hand cases")


if __name__ == "__main__":
    main()
