#!/usr/bin/env python3
# Supply feed points for the IR-drop analysis
"""Write the feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps.

The chip grid is the one assumed in doc/integration.rst: horizontal TopMetal2 straps with VDD
centred at y = 40 + 150 k um and VSS at y = 115 + 150 k um from the die's lower edge. The block's
vertical TopMetal1 straps are read from a DEF. The output is a TOML fragment for the sign-off
configuration (signoff/blr_power.toml is this script's output). With --every 2 it keeps every
other chip strap of each net, for a chip grid at twice the pitch (signoff/blr_power_sparse.toml).

Usage: power_sources.py [--every N] LAYOUT.def OUT.toml
"""
import argparse
import re
import sys

CHIP_PITCH = 150.0
CHIP_OFFSET = {"VDD": 40.0, "VSS": 115.0}
LAYER = "TopMetal1"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_height = (int(die.group(4)) - int(die.group(2))) / units
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        xs = set()
        for x0, y0, x1, y1 in re.findall(
                LAYER + r" \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            length = abs(int(y1) - int(y0)) / units if y1 != "*" else 0.0
            if x1 in (x0, "*") and length > die_height / 2:
                xs.add(int(x0) / units)
        straps[net] = sorted(xs)
    return die_height, straps


def main():
    parser = argparse.ArgumentParser(prog="power_sources.py")
    parser.add_argument("--every", type=int, default=1)
    parser.add_argument("layout")
    parser.add_argument("out")
    args = parser.parse_args()
    if args.every < 1:
        parser.error("--every must be 1 or more")

    die_height, straps = read_def(args.layout)
    generator = "scripts/power_sources.py"
    if args.every > 1:
        generator += f" --every {args.every}"
    lines = [f"# Supply feed points, written by {generator}", "[power]"]
    for net, offset in CHIP_OFFSET.items():
        xs = straps.get(net, [])
        if not xs:
            sys.exit(f"power_sources: no vertical {LAYER} strap of {net} in {args.layout}")
        ys = []
        y = offset
        while y < die_height:
            ys.append(y)
            y += CHIP_PITCH * args.every
        points = [f'["{LAYER}", {x:.3f}, {y:.3f}]' for x in xs for y in ys]
        lines.append(f"sources.{net} = [")
        lines.extend(f"  {point}," for point in points)
        lines.append("]")
        print(f"power_sources: {net}: {len(xs)} straps x {len(ys)} chip straps = {len(points)} points")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
