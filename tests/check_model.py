#!/usr/bin/env python3
# Reference model check

import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import bci_model
from model.bci_fp32 import add, mul, rcp, sub

OPERATIONS = {"mul": mul, "add": add, "sub": sub, "rcp": rcp}

# operation, a, b, expected
KNOWN_VALUES = [
    # ordinary rounding
    ("mul", 0x3F800000, 0x40000000, 0x40000000),
    ("add", 0x3F800000, 0x40000000, 0x40400000),
    ("rcp", 0x40400000, None, 0x3EAAAAAB),
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x3F800000, 0x33800001, 0x3F800001),
    ("sub", 0x3F800000, 0x3F7FFFFF, 0x33800000),

    # signed zeros
    ("add", 0x3F800000, 0xBF800000, 0x00000000),
    ("sub", 0xBF800000, 0xBF800000, 0x00000000),
    ("add", 0x00000000, 0x80000000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("sub", 0x80000000, 0x00000000, 0x80000000),
    ("add", 0x80000000, 0x3F800000, 0x3F800000),
    ("mul", 0x80000000, 0x3F800000, 0x80000000),
    ("mul", 0x80000000, 0xBF800000, 0x00000000),

    # denormal inputs read as zero
    ("add", 0x00000001, 0x00000000, 0x00000000),
    ("add", 0x807FFFFF, 0x80000000, 0x80000000),
    ("add", 0x807FFFFF, 0x00400000, 0x00000000),
    ("mul", 0x80000001, 0x3F800000, 0x80000000),
    ("add", 0x00400000, 0x00800000, 0x00800000),
    ("rcp", 0x00000001, None, 0x7F800000),
    ("rcp", 0x807FFFFF, None, 0xFF800000),
    ("mul", 0x7F800000, 0x00000001, 0x7FC00000),

    # infinities and NaN
    ("rcp", 0x00000000, None, 0x7F800000),
    ("rcp", 0x80000000, None, 0xFF800000),
    ("rcp", 0x7F800000, None, 0x00000000),
    ("rcp", 0xFF800000, None, 0x80000000),
    ("rcp", 0x7F800001, None, 0x7FC00000),
    ("mul", 0x7F800000, 0x80000000, 0x7FC00000),
    ("mul", 0xFF800000, 0xC0000000, 0x7F800000),
    ("add", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("sub", 0x7F800000, 0x7F800000, 0x7FC00000),
    ("add", 0xFF800000, 0xFF800000, 0xFF800000),
    ("add", 0x7F800000, 0xFF7FFFFF, 0x7F800000),
    ("add", 0xFFC00000, 0x3F800000, 0x7FC00000),
    ("mul", 0x7F800001, 0x00000000, 0x7FC00000),
    ("sub", 0x3F800000, 0xFFFFFFFF, 0x7FC00000),

    # overflow
    ("mul", 0x7F7FFFFF, 0x40000000, 0x7F800000),
    ("mul", 0x7F7FFFFF, 0xC0000000, 0xFF800000),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F800000),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("rcp", 0x00800000, None, 0x7E800000),

    # underflow, rounded first and then flushed
    ("mul", 0x00800000, 0x3F000000, 0x00000000),
    ("mul", 0x80800000, 0x3F000000, 0x80000000),
    ("rcp", 0x7E800001, None, 0x00000000),
    ("rcp", 0x7F000000, None, 0x00000000),
    ("rcp", 0x7E800000, None, 0x00800000),
    ("mul", 0x20000001, 0x1FFFFFFE, 0x00800000),
    ("sub", 0x00C00000, 0x00800000, 0x00000000),
    ("sub", 0x00800000, 0x00C00000, 0x80000000),
]


def check_known_values():
    failures = 0
    for name, a, b, expected in KNOWN_VALUES:
        operation = OPERATIONS[name]
        result = operation(a) if b is None else operation(a, b)
        if result != expected:
            operands = f"{a:08X}" if b is None else f"{a:08X}, {b:08X}"
            print(f"FAIL {name}({operands}) = {result:08X}, expected {expected:08X}")
            failures += 1
    print(f"known values: {len(KNOWN_VALUES)} checked, {failures} failed")
    return failures


# Compare with IEEE binary32 through Python doubles. A double holds every
# product exactly, and its 53 bits round a sum or quotient of two binary32
# values innocuously on the way to binary32, so struct gives the IEEE result.
def ieee_value(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def ieee_word(value):
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


IEEE_OPERATIONS = {
    "mul": lambda a, b: ieee_word(ieee_value(a) * ieee_value(b)),
    "add": lambda a, b: ieee_word(ieee_value(a) + ieee_value(b)),
    "sub": lambda a, b: ieee_word(ieee_value(a) - ieee_value(b)),
    "rcp": lambda a, b: ieee_word(1.0 / ieee_value(a)),
}


def random_normal(rng, low, high):
    exponent = low + rng.getrandbits(8) % (high - low + 1)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def check_ieee(count):
    rng = random.Random(2027)
    compared = 0
    failures = 0
    for index in range(count):
        a = random_normal(rng, 1, 254)
        exponent_a = (a >> 23) & 0xFF
        if index % 2:
            b = random_normal(rng, max(1, exponent_a - 30), min(254, exponent_a + 30))
        else:
            b = random_normal(rng, 1, 254)
        for name, operation in OPERATIONS.items():
            expected = IEEE_OPERATIONS[name](a, b)

            # skip results near or below 2^-126, where gradual underflow differs
            if expected & 0x7FFFFFFF < 0x01000000:
                continue
            result = operation(a) if name == "rcp" else operation(a, b)
            compared += 1
            if result != expected:
                failures += 1
                if failures <= 10:
                    print(f"FAIL {name}({a:08X}, {b:08X}) = {result:08X}, IEEE {expected:08X}")
    if compared < count:
        print(f"FAIL only {compared} IEEE comparisons were made")
        failures += 1
    print(f"IEEE comparison: {compared} results compared, {failures} failed")
    return failures


# Worked quad: q = 0.5, s = x/4, t = y/8 at quad (0, 0), component (1, 2, 4)
WORKED_PLANES = [
    0x00000000, 0x00000000, 0x3F000000,
    0x3E800000, 0x00000000, 0x00000000,
    0x00000000, 0x3E000000, 0x00000000,
]
WORKED_COMPONENT = [0x3F800000, 0x40000000, 0x40800000]
WORKED_EXPECTED = {
    "w": [0x40000000] * 4,
    "b1": [0x3E800000, 0x3F400000, 0x3E800000, 0x3F400000],
    "b2": [0x3E000000, 0x3E000000, 0x3EC00000, 0x3EC00000],
    "dxb1": 0x3F000000,
    "dyb1": 0x00000000,
    "dxb2": 0x00000000,
    "dyb2": 0x3E800000,
    "values": [0x40000000, 0x00000000, 0x40400000, 0x00000000],
    "ddx": 0x3F800000,
    "ddy": 0x3F800000,
}


def check_worked_quad():
    failures = 0
    words = WORKED_PLANES + WORKED_COMPONENT
    bary = bci_model.barycentrics(words, 0, 0)
    result = bci_model.request_result(words, bary, 0b0101, 0, True)
    found = dict(bary._asdict())
    found.update(values=result.values, ddx=result.ddx, ddy=result.ddy)
    for name, expected in WORKED_EXPECTED.items():
        if found[name] != expected:
            print(f"FAIL worked quad {name} = {found[name]}, expected {expected}")
            failures += 1
    beat = bci_model.value_beat(result.values)
    if beat != 0x00000000_40400000_00000000_40000000:
        print(f"FAIL worked quad value beat {beat:032X}")
        failures += 1
    print(f"worked quad: {len(WORKED_EXPECTED) + 1} fields checked, {failures} failed")
    return failures


def check_encoding():
    failures = 0

    # check beat counts against the interface
    counts = {1: 4, 2: 5, 8: 9, 16: 15}
    for components, expected in counts.items():
        if bci_model.setup_beat_count(components) != expected:
            print(f"FAIL beat count of {components} components")
            failures += 1

    # check the placement of words in a one-component primitive
    words = [0x11110000 + index for index in range(12)]
    beats = bci_model.setup_beats(0xBEEF, words)
    expected = [
        0x11110001_11110000_00000000_0000BEEF,
        0x11110005_11110004_11110003_11110002,
        0x11110009_11110008_11110007_11110006,
        0x00000000_00000000_1111000B_1111000A,
    ]
    if beats != expected:
        print("FAIL setup beats of a one-component primitive")
        failures += 1

    # check quad and request fields
    if bci_model.quad_word(0x1FFF, 0x0001, 0b1010, 0xA5A5) != 0x0000_2969_6800_3FFF:
        print("FAIL quad word")
        failures += 1
    if bci_model.vary_word(63, 15, True, False, 0xABC) != 0xABC7FF:
        print("FAIL request word")
        failures += 1
    print(f"encoding: 7 fields checked, {failures} failed")
    return failures


# Case files, decoded as the interface states
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
CASE_NAMES = [
    "workload", "derivative", "latency", "special", "large",
    "warp", "overtake", "empty", "mixed", "reset",
]
TRAFFIC_CASES = ("workload", "derivative")
MIN_QUADS_IN_FLIGHT = 2


def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("// generated by tests/gen_cases.py"):
        raise ValueError(f"{path}: no generator line")
    values = []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != digits or any(ch not in "0123456789ABCDEFabcdef" for ch in line):
            raise ValueError(f"{path}:{number}: not {digits} hex digits")
        values.append(int(line, 16))
    return values


def decode_primitives(beats):
    primitives = []
    position = 0
    while position < len(beats):
        header = beats[position]
        components = ((header >> 16) & 0xF) + 1
        words = [(header >> 64) & 0xFFFFFFFF, (header >> 96) & 0xFFFFFFFF]
        data_beats = -(-(7 + 3 * components) // 4)
        if position + 1 + data_beats > len(beats):
            raise ValueError("setup stream ends inside a primitive")
        for k in range(1, data_beats + 1):
            beat = beats[position + k]
            words += [(beat >> (32 * j)) & 0xFFFFFFFF for j in range(4)]
        primitives.append((header & 0xFFFF, components, words[:9 + 3 * components]))
        position += 1 + data_beats
    return primitives


def check_case(name):
    folder = os.path.join(CASES_DIRECTORY, name)
    beats = read_hex(os.path.join(folder, "setup.hex"), 32)
    quads = read_hex(os.path.join(folder, "quads.hex"), 16)
    requests = read_hex(os.path.join(folder, "requests.hex"), 8)
    expected = read_hex(os.path.join(folder, "expected.hex"), 48)
    sizes = read_hex(os.path.join(folder, "sizes.hex"), 8)
    errors = []
    if sizes != [len(beats), len(quads), len(requests)] or len(expected) != len(requests):
        errors.append("sizes.hex or expected.hex does not match the other files")
    primitives = decode_primitives(beats)

    # check tags and assign quads as intake does
    for index in range(1, len(primitives)):
        if primitives[index][0] == primitives[index - 1][0]:
            errors.append(f"primitives {index - 1} and {index} share a tag")
    owner = []
    quad_counts = [0] * len(primitives)
    oldest = 0
    for quad in quads:
        tag = (quad >> 30) & 0xFFFF
        while oldest < len(primitives) and primitives[oldest][0] != tag:
            oldest += 1
        if oldest == len(primitives):
            errors.append(f"quad {len(owner)} matches no open primitive")
            return errors
        owner.append(oldest)
        quad_counts[oldest] += 1

    # check request rules and recompute every result
    counts = [0] * len(quads)
    finished = [False] * len(quads)
    bary = {}
    for line, (request, result) in enumerate(zip(requests, expected)):
        index = request >> 16
        component = (request >> 12) & 0xF
        derivative = (request >> 11) & 1
        last = (request >> 10) & 1
        if request & 0x3FF or index >= len(quads) or finished[index]:
            errors.append(f"request {line} is malformed or follows its quad's last request")
            continue
        counts[index] += 1
        finished[index] = bool(last)
        tag, components, words = primitives[owner[index]]
        if component >= components:
            errors.append(f"request {line} names component {component} of {components}")
            continue
        quad = quads[index]
        column = quad & 0x1FFF
        row = (quad >> 13) & 0x1FFF
        coverage = (quad >> 26) & 0xF
        if index not in bary:
            bary[index] = bci_model.barycentrics(words, column, row)
        model = bci_model.request_result(words, bary[index], coverage, component, derivative)
        want = (bci_model.value_beat(model.values) << 64) | (model.ddy << 32) | model.ddx
        if result != want:
            errors.append(f"request {line}: expected.hex {result:048X}, model {want:048X}")
    for index, count in enumerate(counts):
        if count == 0 or not finished[index]:
            errors.append(f"quad {index} has no request or no last request")

    # check the traffic conditions of the sustained cases
    if name in TRAFFIC_CASES:
        per_primitive = [0] * len(primitives)
        for request in requests:
            per_primitive[owner[request >> 16]] += 1
        for index, (tag, components, words) in enumerate(primitives):
            beat_count = bci_model.setup_beat_count(components)
            if quad_counts[index] > MIN_QUADS_IN_FLIGHT + 2 or per_primitive[index] < 2 * beat_count:
                errors.append(f"primitive {index} breaks the traffic conditions")
    print(f"case {name}: {len(primitives)} primitives, {len(quads)} quads, "
          f"{len(requests)} requests, {len(errors)} errors")
    return errors


def check_cases():
    failures = 0
    for name in CASE_NAMES:
        try:
            errors = check_case(name)
        except (OSError, ValueError) as error:
            errors = [str(error)]
        for error in errors[:10]:
            print(f"FAIL case {name}: {error}")
        failures += len(errors)
    return failures


def main():
    failures = 0
    failures += check_known_values()
    failures += check_ieee(50000)
    failures += check_worked_quad()
    failures += check_encoding()
    failures += check_cases()
    if failures:
        print(f"model check FAILED: {failures} failures")
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
