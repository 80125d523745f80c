#!/usr/bin/env python3
# Reciprocal table of the normalizer
"""Fit the normalizer's piecewise-linear reciprocal and print its two tables.

Entry i approximates 2^25 / x over x = 2048 + 32 i .. 2048 + 32 i + 31 by
r = (A * 32 - B * f) >> 5, f = x - (2048 + 32 i), with the pair (A, B) that has
the least maximum error. The RTL keeps A without its leading 8192 (bit 13).
The tables in rtl/blr_normalizer.sv are this script's output.
"""
from fractions import Fraction
import sys

SEGMENT_BITS = 6
FRACTION_BITS = 5


def fit():
    segment = 1 << (11 - SEGMENT_BITS)
    bases, slopes, worst = [], [], Fraction(0)
    for index in range(1 << SEGMENT_BITS):
        xs = [2048 + segment * index + f for f in range(segment)]
        ys = [Fraction(1 << 25, x) for x in xs]
        slope = float(ys[0] - ys[-1]) / (segment - 1)
        best = None
        for b in range(max(0, int(slope * (1 << FRACTION_BITS)) - 4), int(slope * (1 << FRACTION_BITS)) + 6):
            for a in range(int(ys[0]) - 3, int(ys[0]) + 4):
                if a > 16383:
                    continue
                error = max(abs((((a << FRACTION_BITS) - b * f) >> FRACTION_BITS) - y) for f, y in enumerate(ys))
                if best is None or error < best[0]:
                    best = (error, a, b)
        bases.append(best[1])
        slopes.append(best[2])
        worst = max(worst, best[0])
    return bases, slopes, worst


def sv_rows(values, width):
    rows = []
    for start in range(0, len(values), 8):
        rows.append("    " + ", ".join(f"{width}'d{v}" for v in values[start:start + 8]))
    return ",\n".join(rows)


def main():
    bases, slopes, worst = fit()
    print(f"// worst reciprocal error {float(worst):.4f} units of 2^25 / x", file=sys.stderr)
    print("  localparam logic [12:0] RECIPROCAL_BASE [64] = '{")
    print(sv_rows([b - 8192 for b in bases], 13))
    print("  };")
    print()
    print("  localparam logic [7:0] RECIPROCAL_SLOPE [64] = '{")
    print(sv_rows(slopes, 8))
    print("  };")


if __name__ == "__main__":
    main()
