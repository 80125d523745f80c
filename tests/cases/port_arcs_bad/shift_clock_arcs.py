#!/usr/bin/env python3
# Timing model with every clk arc shifted

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def shift_numbers(line, shift):
    return re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
        f"{float(number) + shift:.5f}" for number in match.group(1).split(",")) + '"', line)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: shift_clock_arcs.py MODEL.lib OUTPUT.lib [SHIFT_NS]")
    source, output = sys.argv[1:3]
    shift = float(sys.argv[3]) if len(sys.argv) == 4 else 0.060
    lines = open(source).read().split("\n")

    # collect each timing group's lines and whether it is related to clk
    groups = []
    start = None
    depth = 0
    for index, line in enumerate(lines):
        if start is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            start = index
            group_depth = depth
            related = False
        if start is not None and re.match(r'\s*related_pin\s*:\s*"clk"\s*;', line):
            related = True
        depth += line.count("{") - line.count("}")
        if start is not None and depth == group_depth:
            if related:
                groups.append((start, index))
            start = None

    # add the shift to the values of each delay and constraint table in those groups
    for first, last in groups:
        table = None
        in_values = False
        for index in range(first, last + 1):
            line = lines[index]
            opening = re.match(r"\s*(\w+)\s*\(", line)
            if opening and opening.group(1) != "values":
                table = opening.group(1)
            if table in DELAY_TABLES and (in_values or re.match(r"\s*values\s*\(", line)):
                lines[index] = shift_numbers(line, shift)
                in_values = not line.rstrip().endswith(");")
    shifted = len(groups)
    if not shifted:
        sys.exit(f"shift_clock_arcs: {source} has no timing group related to clk")
    print(f"shift_clock_arcs: {shifted} timing groups related to clk moved by {shift} ns")

    with open(output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
