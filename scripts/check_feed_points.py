#!/usr/bin/env python3
# Supply feed points of a layout against the committed list

import argparse
import os
import sys
import tempfile
import tomllib

# Import the writer of the committed list from beside this script, without leaving bytecode there.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_sources  # noqa: E402

FEED_LIST = "signoff/blr_power.toml"


def read_feed_list(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if not sources:
        raise ValueError(f"{path} has no [power] sources")
    points = {}
    for net, entries in sources.items():
        points[net] = set()
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                raise ValueError(f"{path}: feed point {entry} of {net} is not [layer, x, y]")
            points[net].add((entry[0], round(float(entry[1]), 3), round(float(entry[2]), 3)))
    return points


# Derive the feed points of a layout exactly as the committed list was written, by running the
# writer's own main on the DEF into a scratch file.
def derive_feed_points(layout):
    with tempfile.TemporaryDirectory() as folder:
        fragment = os.path.join(folder, "feed_points.toml")
        saved = sys.argv
        sys.argv = ["power_sources.py", layout, fragment]
        try:
            power_sources.main()
        finally:
            sys.argv = saved
        return read_feed_list(fragment)


def describe(points):
    straps = sorted({x for _, x, _ in points})
    rows = sorted({y for _, _, y in points})
    listed = ", ".join(f"{x:.3f}" for x in straps[:8]) + (" ..." if len(straps) > 8 else "")
    return f"{len(points)} points on {len(straps)} strap{'s' if len(straps) != 1 else ''} at x = {listed}, " \
           f"{len(rows)} rows from y = {rows[0]:.3f} to {rows[-1]:.3f}"


def main():
    parser = argparse.ArgumentParser(prog="check_feed_points.py")
    parser.add_argument("layout", help="final DEF of the block")
    parser.add_argument("feed_list", nargs="?", default=FEED_LIST)
    args = parser.parse_args()

    print(f"check_feed_points: reading {args.feed_list}")
    try:
        committed = read_feed_list(args.feed_list)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"Feed points: FAIL, cannot read the committed list: {error}")
        sys.exit(1)

    print(f"check_feed_points: deriving the feed points of {args.layout}")
    try:
        derived = derive_feed_points(args.layout)
    except SystemExit as stop:
        print(f"Feed points: FAIL, {stop.code}")
        sys.exit(1)
    except Exception as error:
        print(f"Feed points: FAIL, cannot read {args.layout}: {type(error).__name__} {error}")
        sys.exit(1)

    # compare the points of each net
    differences = 0
    for net in sorted(set(committed) | set(derived)):
        expected = committed.get(net, set())
        found = derived.get(net, set())
        missing = expected - found
        extra = found - expected
        result = "FAIL" if missing or extra else "pass"
        print(f"{net:<4} committed {len(expected):>4}  layout {len(found):>4}  {result}")
        if missing:
            print(f"  in the list, not in the layout: {describe(missing)}")
        if extra:
            print(f"  in the layout, not in the list: {describe(extra)}")
        differences += len(missing) + len(extra)

    if differences:
        print(f"Feed points: FAIL, {differences} points differ from {args.feed_list}")
        sys.exit(1)
    print(f"Feed points: pass, {sum(len(points) for points in derived.values())} points equal {args.feed_list}")


if __name__ == "__main__":
    main()
