#!/usr/bin/env python3
# Small DEFs of the supply straps for the feed-point check

import os
import sys
import tomllib

# outline fixed at RTL freeze, in DEF units of 1 nm
DIE_WIDTH = 3300000
DIE_HEIGHT = 1560000
STRAP_WIDTH = 5000
MOVED_NET = "VDD"
MOVED_FROM = 1680.080
MOVED_BY = 10.0


def strap_positions(feed_list):
    with open(feed_list, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    return {net: sorted({entry[1] for entry in entries}) for net, entries in sources.items()}


def write_def(path, straps, layer):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN blr ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE_WIDTH} {DIE_HEIGHT} ) ;",
             f"SPECIALNETS {len(straps)} ;"]
    for net, xs in straps.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}")
        for index, x in enumerate(xs):
            start = "+ ROUTED" if index == 0 else "NEW"
            x_dbu = round(x * 1000)
            lines.append(f"      {start} {layer} {STRAP_WIDTH} + SHAPE STRIPE ( {x_dbu} 0 ) ( {x_dbu} {DIE_HEIGHT} )")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"write_defs: {path}, {sum(len(xs) for xs in straps.values())} straps on {layer}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: write_defs.py FEED_LIST.toml FOLDER")
    feed_list, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    straps = strap_positions(feed_list)

    # straps exactly where the list has them
    write_def(os.path.join(folder, "blr_good.def"), straps, "TopMetal1")

    # one strap moved east
    moved = {net: list(xs) for net, xs in straps.items()}
    if MOVED_FROM not in moved[MOVED_NET]:
        sys.exit(f"write_defs: the list has no {MOVED_NET} strap at x = {MOVED_FROM}")
    moved[MOVED_NET][moved[MOVED_NET].index(MOVED_FROM)] = MOVED_FROM + MOVED_BY
    write_def(os.path.join(folder, "blr_moved_strap.def"), moved, "TopMetal1")

    # the same straps drawn on TopMetal2, so that no TopMetal1 strap is left
    write_def(os.path.join(folder, "blr_no_straps.def"), straps, "TopMetal2")


if __name__ == "__main__":
    main()
