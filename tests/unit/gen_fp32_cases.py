#!/usr/bin/env python3
# FP32 unit test cases

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))

from model import bci_fp32  # noqa: E402

SIGN = 0x80000000

# Zeros, denormals, the normal limits, values near one, infinities and NaNs
EDGE_WORDS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x00400000, 0x007FFFFF, 0x807FFFFF,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F000000, 0x7EFFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FFFFFFF,
    0x40000000, 0x3F000000, 0x3FC00000, 0x33800000, 0x34000000, 0x1F800000, 0x5F800000,
    0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF,
]


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_sparse_significand(rng, lowest_bit):
    """Significand (hidden bit included) whose lowest set bit is lowest_bit."""
    if lowest_bit >= 23:
        return 1 << 23
    upper = rng.getrandbits(23 - lowest_bit) << (lowest_bit + 1)
    return (1 << 23) | upper | (1 << lowest_bit)


def random_word(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice(EDGE_WORDS)
    if choice < 0.35:
        return rng.getrandbits(32)
    return random_normal(rng, 64, 190)


# multiplier cases

def mul_boundary_pair(rng, exponent_sum):
    """Operands whose significand product lies just below 2^47, so it may round up to 2^47."""
    while True:
        significand_a = rng.randint(1 << 23, (1 << 24) - 1)
        target = (1 << 47) - rng.randint(0, 1 << 23)
        significand_b = -(-target // significand_a)
        if significand_b < (1 << 24) and significand_a * significand_b < (1 << 47):
            break
    exponent_a = rng.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
    return (word(rng.getrandbits(1), exponent_a, significand_a & 0x7FFFFF),
            word(rng.getrandbits(1), exponent_sum - exponent_a, significand_b & 0x7FFFFF))


def mul_tie_pair(rng):
    """Operands whose product has a set guard bit and nothing below it."""
    total = rng.choice([22, 23])
    lowest_a = rng.randint(max(0, total - 23), min(23, total))
    significand_a = random_sparse_significand(rng, lowest_a)
    significand_b = random_sparse_significand(rng, total - lowest_a)
    return (word(rng.getrandbits(1), rng.randint(64, 190), significand_a & 0x7FFFFF),
            word(rng.getrandbits(1), rng.randint(64, 190), significand_b & 0x7FFFFF))


def mul_exponent_pair(rng, exponent_sum):
    exponent_a = rng.randint(max(1, exponent_sum - 254), min(254, exponent_sum - 1))
    return (word(rng.getrandbits(1), exponent_a, rng.getrandbits(23)),
            word(rng.getrandbits(1), exponent_sum - exponent_a, rng.getrandbits(23)))


def mul_cases(rng, count):
    pairs = [(a, b) for a in EDGE_WORDS for b in EDGE_WORDS]
    # A biased exponent sum of 381 or 127 puts a boundary product just below 2^128 or 2^-126.
    while len(pairs) < count:
        choice = rng.random()
        if choice < 0.12:
            pairs.append(mul_boundary_pair(rng, rng.choice([380, 381, 382])))
        elif choice < 0.25:
            pairs.append(mul_boundary_pair(rng, rng.choice([126, 127, 128])))
        elif choice < 0.35:
            pairs.append(mul_exponent_pair(rng, rng.randint(120, 132)))
        elif choice < 0.45:
            pairs.append(mul_exponent_pair(rng, rng.randint(376, 384)))
        elif choice < 0.60:
            pairs.append(mul_tie_pair(rng))
        else:
            pairs.append((random_word(rng), random_word(rng)))
    return [(a, b, bci_fp32.mul(a, b)) for a, b in pairs[:count]]


# adder cases

def add_tie_pair(rng):
    """Second operand worth an odd number of half units in the last place of the first."""
    first = random_normal(rng, 30, 220)
    exponent = (first >> 23) & 0xFF
    odd = rng.getrandbits(rng.randint(0, 23)) << 1 | 1
    top = odd.bit_length() - 1
    fraction = (odd << (23 - top)) & 0x7FFFFF
    return first, word(rng.getrandbits(1), exponent - 24 + top, fraction)


def add_cancel_pair(rng):
    first = random_normal(rng, 1, 254)
    exponent = (first >> 23) & 0xFF
    choice = rng.random()
    if choice < 0.3:
        return first, first ^ SIGN
    if choice < 0.7:
        fraction = (first & 0x7FFFFF) ^ rng.getrandbits(rng.randint(1, 23))
        return first, word((first >> 31) ^ 1, exponent, fraction)
    if exponent > 1:
        return first, word((first >> 31) ^ 1, exponent - 1, rng.getrandbits(23))
    return first, word((first >> 31) ^ 1, exponent, rng.getrandbits(23))


def add_shift_pair(rng):
    first = random_normal(rng, 40, 215)
    exponent = (first >> 23) & 0xFF
    difference = rng.randint(0, 30)
    second = word(rng.getrandbits(1), exponent - difference, rng.getrandbits(23))
    return (first, second) if rng.random() < 0.5 else (second, first)


def add_small_pair(rng):
    """Both operands near 2^-126, so a difference falls below the normal range."""
    first = word(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
    second = word(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
    return first, second


def add_large_pair(rng):
    """Both operands near the top of the range, including max plus a half unit."""
    sign = rng.getrandbits(1)
    choice = rng.random()
    if choice < 0.3:
        first = word(sign, 254, 0x7FFFFF - rng.getrandbits(4))
        return first, word(sign, rng.randint(228, 232), rng.getrandbits(23))
    if choice < 0.5:
        return word(sign, 254, 0x7FFFFF), word(sign, 230, 0)
    first = word(sign, rng.randint(250, 254), rng.getrandbits(23))
    return first, random_normal(rng, 250, 254)


def add_cases(rng, count):
    pairs = [(a, b) for a in EDGE_WORDS for b in EDGE_WORDS]
    while len(pairs) < count:
        choice = rng.random()
        if choice < 0.15:
            pairs.append(add_tie_pair(rng))
        elif choice < 0.35:
            pairs.append(add_cancel_pair(rng))
        elif choice < 0.55:
            pairs.append(add_shift_pair(rng))
        elif choice < 0.62:
            pairs.append(add_small_pair(rng))
        elif choice < 0.69:
            pairs.append(add_large_pair(rng))
        else:
            pairs.append((random_word(rng), random_word(rng)))
    return [(a, b, bci_fp32.add(a, b)) for a, b in pairs[:count]]


# lane cases

def lane_value(a0, d1, d2, b1, b2):
    return bci_fp32.add(bci_fp32.add(a0, bci_fp32.mul(b1, d1)), bci_fp32.mul(b2, d2))


def order_matters(a0, d1, d2, b1, b2):
    product1 = bci_fp32.mul(b1, d1)
    product2 = bci_fp32.mul(b2, d2)
    value = bci_fp32.add(bci_fp32.add(a0, product1), product2)
    return value != bci_fp32.add(bci_fp32.add(a0, product2), product1)


def lane_barycentric(rng):
    return word(0, rng.randint(100, 127), rng.getrandbits(23))


def lane_cases(rng, count):
    inputs = []
    while len(inputs) < count:
        choice = rng.random()
        if choice < 0.35:
            components = tuple(random_normal(rng, 110, 140) for _ in range(3))
            inputs.append(components + (lane_barycentric(rng), lane_barycentric(rng)))
        elif choice < 0.50:
            # derivative pass
            components = (random_normal(rng, 110, 140), random_normal(rng, 110, 140))
            differences = (random_normal(rng, 90, 120), random_normal(rng, 90, 120))
            inputs.append((0,) + components + differences)
        elif choice < 0.70:
            # the sums cancel and round, so the order of the adds shows
            while True:
                components = tuple(random_normal(rng, 125, 129) for _ in range(3))
                candidate = components + (lane_barycentric(rng), lane_barycentric(rng))
                if order_matters(*candidate):
                    break
            inputs.append(candidate)
        elif choice < 0.85:
            operands = [random_normal(rng, 110, 140) for _ in range(5)]
            operands[rng.randrange(5)] = rng.choice(EDGE_WORDS)
            inputs.append(tuple(operands))
        else:
            inputs.append(tuple(random_word(rng) for _ in range(5)))
    return [operands + (lane_value(*operands),) for operands in inputs]


# coverage of the edge cases

def exact_value(word_value):
    """Exact value of a finite word, a denormal read as zero."""
    exponent = (word_value >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((word_value & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -magnitude if word_value >> 31 else magnitude


def is_finite(word_value):
    return ((word_value >> 23) & 0xFF) != 0xFF


def is_tie(value):
    """Whether a nonzero exact value lies halfway between two 24-bit significands."""
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    return scaled - (scaled.numerator // scaled.denominator) == Fraction(1, 2)


def classify(value, result):
    """Names of the edge cases that one exact value and its rounded word exercise."""
    names = []
    if value == 0:
        return names
    magnitude = abs(value)
    if is_tie(value):
        names.append("tie")
    if result & 0x7FFFFFFF == 0x7F800000:
        names.append("overflow")
        if magnitude < Fraction(2) ** 128:
            names.append("rounded up to 2^128")
    if result & 0x7FFFFFFF == 0:
        names.append("flushed below 2^-126")
    if magnitude < Fraction(2) ** -126 and result & 0x7FFFFFFF == 0x00800000:
        names.append("rounded up to 2^-126")
    return names


def report_coverage(title, counts, skipped):
    summary = ", ".join(f"{name} {counts[name]}" for name in sorted(counts) if name not in skipped)
    print(f"{title}: {summary}", flush=True)


def binary_coverage(rows, exact):
    counts = {"tie": 0, "overflow": 0, "rounded up to 2^128": 0, "flushed below 2^-126": 0,
              "rounded up to 2^-126": 0, "exact cancellation": 0, "zero operand": 0,
              "denormal operand": 0, "infinite operand": 0, "nan operand": 0, "nan result": 0}
    for a, b, result in rows:
        for operand in (a, b):
            exponent = (operand >> 23) & 0xFF
            if operand & 0x7FFFFFFF == 0:
                counts["zero operand"] += 1
            elif exponent == 0:
                counts["denormal operand"] += 1
            elif operand & 0x7FFFFFFF == 0x7F800000:
                counts["infinite operand"] += 1
            elif exponent == 0xFF:
                counts["nan operand"] += 1
        if result == 0x7FC00000:
            counts["nan result"] += 1
        if not (is_finite(a) and is_finite(b)):
            continue
        value = exact(exact_value(a), exact_value(b))
        for name in classify(value, result):
            counts[name] += 1
        if value == 0 and exact_value(a) != 0 and exact_value(b) != 0:
            counts["exact cancellation"] += 1
    return counts


HEADER = "// generated by tests/unit/gen_fp32_cases.py from the reference model, do not edit\n"


def case_text(rows):
    """One line per vector, the words concatenated in upper-case hex."""
    return HEADER + "".join("".join(f"{value:08X}" for value in row) + "\n" for row in rows)


def build(seed, counts):
    rng = random.Random(seed)
    files = {}

    # multiplier: a, b, product
    print(f"mul: generating {counts['mul']} vectors", flush=True)
    rows = mul_cases(rng, counts["mul"])
    report_coverage("mul", binary_coverage(rows, lambda x, y: x * y), ["exact cancellation"])
    files["mul.hex"] = case_text(rows)

    # adder: a, b, sum
    print(f"add: generating {counts['add']} vectors", flush=True)
    rows = add_cases(rng, counts["add"])
    report_coverage("add", binary_coverage(rows, lambda x, y: x + y), ["rounded up to 2^-126"])
    files["add.hex"] = case_text(rows)

    # lane: a0, d1, d2, b1, b2, value
    print(f"lane: generating {counts['lane']} vectors", flush=True)
    rows = lane_cases(rng, counts["lane"])
    ordered = sum(1 for row in rows if order_matters(*row[:5]))
    print(f"lane: {ordered} vectors whose value depends on the order of the adds", flush=True)
    files["lane.hex"] = case_text(rows)

    # vector counts
    sizes = "".join(f"{counts[name]:08X}\n" for name in ("mul", "add", "lane"))
    files["sizes.hex"] = HEADER + sizes
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the FP32 unit test cases.")
    parser.add_argument("--out", default=str(REPOSITORY / "tests" / "cases" / "fp32"))
    parser.add_argument("--seed", type=int, default=20261223)
    parser.add_argument("--mul", type=int, default=30000)
    parser.add_argument("--add", type=int, default=50000)
    parser.add_argument("--lane", type=int, default=20000)
    parser.add_argument("--check", action="store_true",
                        help="fail when a file on disk differs from what would be written")
    arguments = parser.parse_args()

    counts = {"mul": arguments.mul, "add": arguments.add, "lane": arguments.lane}
    files = build(arguments.seed, counts)

    # write or compare
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    stale = 0
    for name, text in files.items():
        path = out / name
        if arguments.check:
            current = path.read_text() if path.exists() else None
            if current != text:
                print(f"stale: {path}", flush=True)
                stale += 1
            continue
        path.write_text(text)
        print(f"wrote {path}", flush=True)
    if stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
