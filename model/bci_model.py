# Goldeye-BCI reference model

from collections import namedtuple

from model.bci_fp32 import POSITIVE_ZERO, add, from_float, mul, rcp, sub

PIXELS = 4
PLANE_WORDS = 9
MAX_COMPONENTS = 16
COORD_BITS = 13
WORD_MASK = 0xFFFFFFFF

Barycentrics = namedtuple("Barycentrics", "q s t w b1 b2 dxb1 dyb1 dxb2 dyb2")
Result = namedtuple("Result", "values ddx ddy")


# Barycentric unit

def plane_values(plane, column, row):
    """Values of the plane (A, B, C) at the four pixel centres of a quad."""
    a, b, c = plane
    x = from_float(2 * column + 0.5)
    y = from_float(2 * row + 0.5)
    v0 = add(add(mul(a, x), mul(b, y)), c)
    ab = add(a, b)
    return [v0, add(v0, a), add(v0, b), add(v0, ab)]


def barycentrics(words, column, row):
    """Barycentrics of a quad from the primitive's words 0 to 8."""
    q = plane_values(words[0:3], column, row)
    s = plane_values(words[3:6], column, row)
    t = plane_values(words[6:9], column, row)
    w = [rcp(value) for value in q]
    b1 = [mul(s[p], w[p]) for p in range(PIXELS)]
    b2 = [mul(t[p], w[p]) for p in range(PIXELS)]
    return Barycentrics(
        q=q,
        s=s,
        t=t,
        w=w,
        b1=b1,
        b2=b2,
        dxb1=sub(b1[1], b1[0]),
        dyb1=sub(b1[2], b1[0]),
        dxb2=sub(b2[1], b2[0]),
        dyb2=sub(b2[2], b2[0]),
    )


# FP32 lane

def lane(a0, d1, d2, b1, b2):
    return add(add(a0, mul(b1, d1)), mul(b2, d2))


def component_words(words, component):
    base = PLANE_WORDS + 3 * component
    return words[base], words[base + 1], words[base + 2]


def request_result(words, bary, coverage, component, derivative):
    """Value beat words and, for a derivative request, ddx and ddy (else +0)."""
    a0, d1, d2 = component_words(words, component)
    values = []
    for p in range(PIXELS):
        value = lane(a0, d1, d2, bary.b1[p], bary.b2[p])
        values.append(value if (coverage >> p) & 1 else POSITIVE_ZERO)
    ddx = POSITIVE_ZERO
    ddy = POSITIVE_ZERO
    if derivative:
        ddx = lane(POSITIVE_ZERO, d1, d2, bary.dxb1, bary.dxb2)
        ddy = lane(POSITIVE_ZERO, d1, d2, bary.dyb1, bary.dyb2)
    return Result(values, ddx, ddy)


def value_beat(values):
    beat = 0
    for p, value in enumerate(values):
        beat |= (value & WORD_MASK) << (32 * p)
    return beat


def derivative_half(ddx, ddy):
    return ((ddy & WORD_MASK) << 32) | (ddx & WORD_MASK)


# Setup stream

def setup_beat_count(components):
    return 1 + (7 + 3 * components + 3) // 4


def setup_beats(tag, words, reserved=0, filler=None):
    """Header and data beats of a primitive.

    reserved fills header bits 63:20, and filler(index) gives the ignored words
    beyond 8 + 3n in the last beat (zero when None).
    """
    components = (len(words) - PLANE_WORDS) // 3
    if len(words) != PLANE_WORDS + 3 * components or not 1 <= components <= MAX_COMPONENTS:
        raise ValueError("a primitive has 9 + 3n words, n from 1 to 16")

    # build the header beat
    header = tag & 0xFFFF
    header |= (components - 1) << 16
    header |= (reserved & ((1 << 44) - 1)) << 20
    header |= (words[0] & WORD_MASK) << 64
    header |= (words[1] & WORD_MASK) << 96
    beats = [header]

    # pack four words a beat from word 2
    for k in range(1, setup_beat_count(components)):
        beat = 0
        for j in range(4):
            index = 4 * k - 2 + j
            if index < len(words):
                word = words[index]
            elif filler is not None:
                word = filler(index)
            else:
                word = 0
            beat |= (word & WORD_MASK) << (32 * j)
        beats.append(beat)
    return beats


# Quads and requests

def quad_word(column, row, coverage, tag, reserved=0):
    if not (0 <= column < 1 << COORD_BITS and 0 <= row < 1 << COORD_BITS):
        raise ValueError("quad coordinates are 13 bits")
    word = column
    word |= row << 13
    word |= (coverage & 0xF) << 26
    word |= (tag & 0xFFFF) << 30
    word |= (reserved & ((1 << 18) - 1)) << 46
    return word


def vary_word(handle, component, derivative, last, tag):
    word = handle & 0x3F
    word |= (component & 0xF) << 6
    word |= int(bool(derivative)) << 10
    word |= int(bool(last)) << 11
    word |= (tag & 0xFFF) << 12
    return word
