"""Constellation points, bit labels and candidate sets of the demapper, at the block's fixed-point scale."""

import math

# amplitude of a unit-power point in the 7-bit samples
SCALE = 40

# constellation code: (levels per axis, rotation angle in degrees)
CONSTELLATIONS = {
    0: (2, 29.0),
    1: (4, 16.8),
    2: (8, 8.6),
    3: (16, math.degrees(math.atan(1.0 / 16.0))),
}

BITS = {0: 2, 1: 4, 2: 6, 3: 8}

# live-axis window of a point with one half erased, in levels
WINDOW = {2: 3, 3: 5}

NO_CANDIDATE = (1 << 20) - 1


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def norm(levels):
    return 1.0 / math.sqrt(2.0 / 3.0 * (levels * levels - 1))


def level(levels, index):
    return 2 * index - (levels - 1)


def gray(value):
    return value ^ (value >> 1)


def axis_bits(levels, index):
    """Gray label of a level index, first bit first; the first bit is 1 for a negative level."""
    width = levels.bit_length() - 1
    code = gray(levels - 1 - index)
    return [(code >> (width - 1 - t)) & 1 for t in range(width)]


def point_bits(constellation, index_i, index_q):
    """Bits y_0 .. y_(m-1) of a point: even bits on the real axis, odd bits on the imaginary axis."""
    levels = CONSTELLATIONS[constellation][0]
    real = axis_bits(levels, index_i)
    imag = axis_bits(levels, index_q)
    bits = []
    for t in range(len(real)):
        bits += [real[t], imag[t]]
    return bits


def point(constellation, rotated, index_i, index_q):
    """Integer coordinates (xI, xQ) of a point at SCALE."""
    levels, degrees = CONSTELLATIONS[constellation]
    phi = math.radians(degrees) if rotated else 0.0
    a = norm(levels)
    li = level(levels, index_i)
    lq = level(levels, index_q)
    x_i = a * (li * math.cos(phi) - lq * math.sin(phi))
    x_q = a * (li * math.sin(phi) + lq * math.cos(phi))
    return round_half_away(SCALE * x_i), round_half_away(SCALE * x_q)


def thresholds(constellation):
    """Live-axis thresholds T_1 .. T_(M-1) of a rotated constellation, used for the one-half window."""
    levels, degrees = CONSTELLATIONS[constellation]
    c = math.cos(math.radians(degrees))
    a = norm(levels)
    return [math.ceil(SCALE * a * c * (2 * j - levels) - 1e-9) for j in range(1, levels)]


def candidates(constellation, rotated, y_i, w_i, y_q, w_q):
    """(index_i, index_q) pairs searched for one point, in the block's candidate order."""
    levels = CONSTELLATIONS[constellation][0]
    if w_i == 0 and w_q == 0:
        return []
    full = [(i, q) for i in range(levels) for q in range(levels)]
    if constellation in (0, 1):
        return full
    if w_i != 0 and w_q != 0:
        half = levels // 2
        span_i = range(half - 1, levels) if y_i >= 0 else range(0, half + 1)
        span_q = range(half - 1, levels) if y_q >= 0 else range(0, half + 1)
        return [(i, q) for i in span_i for q in span_q]
    width = WINDOW[constellation]
    live = y_i if w_i != 0 else y_q
    centre = sum(1 for t in thresholds(constellation) if live >= t)
    start = min(max(centre - (width - 1) // 2, 0), levels - width)
    window = range(start, start + width)
    if w_i != 0:
        return [(i, q) for i in window for q in range(levels)]
    return [(i, q) for i in range(levels) for q in window]
