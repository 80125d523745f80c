#!/usr/bin/env python3
"""Move one cell of a placed DEF to the centre of the first macro, for the floorplan check's negative test."""
import re
import sys


def main():
    source, target, kind = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macro = re.search(r"^ *- \S+ RM_IHPSG13_1P_1024x64_c2_bm_bist .*?\( (\d+) (\d+) \)", text, re.M)
    if not macro:
        sys.exit("move_into_macro: no macro found")
    x = int(macro.group(1)) + 390 * units
    y = int(macro.group(2)) + 160 * units
    pattern = re.compile(r"^( *- (\S+) sg13g2_\S+ )(.*?)\+ PLACED \( \d+ \d+ \)", re.M)
    for match in pattern.finditer(text):
        repair = "+ SOURCE TIMING" in match.group(3)
        if repair == (kind == "repair") and "+ SOURCE" not in match.group(3).replace("+ SOURCE TIMING", ""):
            moved = f"{match.group(1)}{match.group(3)}+ PLACED ( {x} {y} )"
            text = text[:match.start()] + moved + text[match.end():]
            print(f"move_into_macro: {match.group(2)} ({kind}) moved into {macro.group(0).split()[1]}")
            break
    else:
        sys.exit(f"move_into_macro: no {kind} cell found")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
