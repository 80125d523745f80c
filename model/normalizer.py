# Normalizer arithmetic, bit for bit
import numpy as np

import reciprocal_table

RECIPROCAL_BITS = 13
OPERAND_BITS = 15
OPERAND_DROP = 7
PRODUCT_DROP = 13
ROUND_BITS = 5
CODE_MAX = 1023

_tables = None


# The RTL holds the tables that model/reciprocal_table.py prints.
def tables():
    global _tables
    if _tables is None:
        bases, slopes, _ = reciprocal_table.fit()
        _tables = (np.array([b - 8192 for b in bases], dtype=np.int64), np.array(slopes, dtype=np.int64))
    return _tables


def weight_shift(weight):
    weight = np.asarray(weight, dtype=np.int64)
    return np.where(weight >= 2048, 0, np.where(weight >= 1024, 1, np.where(weight >= 512, 2, 3)))


def segment_of(weight):
    shifted = (np.asarray(weight, dtype=np.int64) << weight_shift(weight)) & 0x7FF
    return shifted >> 5


def reciprocal(weight, bases=None, slopes=None):
    if bases is None:
        bases, slopes = tables()
    weight = np.asarray(weight, dtype=np.int64)
    shifted = (weight << weight_shift(weight)) & 0x7FF
    segment = shifted >> 5
    offset = shifted & 0x1F
    line = (((1 << RECIPROCAL_BITS) | bases[segment]) << 5) - slopes[segment] * offset
    line &= (1 << 19) - 1
    return (1 << RECIPROCAL_BITS) | ((line >> 5) & ((1 << RECIPROCAL_BITS) - 1))


BOOTH_DIGIT = np.array([0, 1, 1, 2, -2, -1, -1, 0], dtype=np.int64)


def fixed_width_product(a, b, a_width, b_width, drop):
    # Sum the kept columns as the RTL does and clamp a sum with its top bit set to 0.
    # One multiplicand takes each digit's kept row from a table of the eight triples.
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    kept_width = a_width + b_width + 1 - drop
    extended = b << 1
    if a.ndim == 0:
        digit = BOOTH_DIGIT
    total = np.zeros(np.broadcast(a, b).shape, dtype=np.int64)
    nonzero = np.zeros_like(total)
    for j in range((b_width + 2) // 2):
        triple = (extended >> (2 * j)) & 7
        if a.ndim != 0:
            digit = BOOTH_DIGIT[triple]
        magnitude = np.abs(digit) * a
        row = (np.where(digit < 0, -magnitude - 1, magnitude) << (2 * j)) >> drop
        if 2 * j >= drop:
            row += np.where(digit < 0, 1, 0) << (2 * j - drop)
            live = np.zeros_like(digit)
        else:
            live = (digit != 0).astype(np.int64)
        if a.ndim == 0:
            row = row[triple]
            live = live[triple]
        total += row
        nonzero += live
    total += (nonzero + 1) >> 1
    total &= (1 << kept_width) - 1
    return np.where(total >> (kept_width - 1), 0, total)


def quotient(numerator, weight, bases=None, slopes=None):
    """N / D before the final rounding, in units of 2^-5 code."""
    numerator = np.asarray(numerator, dtype=np.int64)
    weight = np.asarray(weight, dtype=np.int64)
    scale = reciprocal(weight, bases, slopes)
    operand = ((numerator << weight_shift(weight)) >> OPERAND_DROP) & ((1 << OPERAND_BITS) - 1)
    return fixed_width_product(scale, operand, RECIPROCAL_BITS + 1, OPERAND_BITS, PRODUCT_DROP)


def normalize(numerator, weight, bases=None, slopes=None):
    rounded = (quotient(numerator, weight, bases, slopes) + (1 << (ROUND_BITS - 1))) >> ROUND_BITS
    return np.minimum(rounded, CODE_MAX)


def code_error(numerator, weight, bases=None, slopes=None):
    """Output code minus N / D."""
    numerator = np.asarray(numerator, dtype=np.int64)
    weight = np.asarray(weight, dtype=np.int64)
    return normalize(numerator, weight, bases, slopes) - numerator / weight


def passes(numerator, weight, bases=None, slopes=None):
    """The testbench's rule, abs(out D - N) <= D."""
    numerator = np.asarray(numerator, dtype=np.int64)
    weight = np.asarray(weight, dtype=np.int64)
    return np.abs(normalize(numerator, weight, bases, slopes) * weight - numerator) <= weight


# Directed cases

def corner_weights(low, high):
    """For every table segment, the weight sums in low .. high whose reciprocal
    lies furthest below and furthest above 2^25 / X."""
    weights = np.arange(low, high + 1, dtype=np.int64)
    shifted = weights << weight_shift(weights)
    miss = reciprocal(weights) - (1 << 25) / shifted
    segments = segment_of(weights)
    corners = []
    for segment in range(64):
        inside = segments == segment
        if not inside.any():
            continue
        candidates = weights[inside]
        corners.append((segment, int(candidates[np.argmin(miss[inside])]), int(candidates[np.argmax(miss[inside])])))
    return corners


def corner_numerators(weight):
    """Four colour sums for one weight sum: the largest error below N / D, the
    code nearest to falling a further code if the reciprocal were smaller, the
    largest error above N / D and the code nearest to rising if it were larger."""
    numerators = np.arange(0, CODE_MAX * weight + 1, dtype=np.int64)
    before = quotient(numerators, weight)
    codes = np.minimum((before + (1 << (ROUND_BITS - 1))) >> ROUND_BITS, CODE_MAX)
    error = codes * weight - numerators
    half = 1 << (ROUND_BITS - 1)
    below = np.flatnonzero(error < 0)
    above = np.flatnonzero((error > 0) & (codes < CODE_MAX))
    fall = (before[below] - ((codes[below] << ROUND_BITS) - half)) / np.maximum(below, 1)
    rise = (((codes[above] << ROUND_BITS) + half) - before[above]) / np.maximum(above, 1)
    return [int(np.argmin(error)), int(below[np.argmin(fall)]), int(np.argmax(error)), int(above[np.argmin(rise)])]
