#!/usr/bin/env python3
# Static IR drop at two chip strap pitches
import argparse
import json
import re
import sys

NETS = ("VDD", "VSS")
DROP = re.compile(r"([-+\d.eE]+) % \(at most ([\d.]+)\), ([-+\d.eE]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
FEED = re.compile(r"(\w+) at the (\d+) points of power\.sources")


class ReportError(Exception):
    pass


def read_run(path, grid):
    print(f"ir_sensitivity: reading the {grid} grid's run from {path}")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise ReportError(f"{grid} grid: cannot read {path}: {error}")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ReportError(f"{grid} grid: {path} holds no ir check")

    # feed point counts from the check's note
    feeds = {}
    for note in ir.get("notes", []):
        feeds.update((net, int(count)) for net, count in FEED.findall(note))

    items = {item.get("name"): item for item in ir.get("items", [])}
    nets = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise ReportError(f"{grid} grid: {path} has no drop figure for {net}")
        match = DROP.fullmatch(item.get("text", ""))
        if match is None:
            raise ReportError(f"{grid} grid: unreadable drop of {net} in {path}: {item.get('text')!r}")
        nets[net] = {
            "pct": float(match.group(1)),
            "limit_pct": float(match.group(2)),
            "mv": float(match.group(3)),
            "at": f"{match.group(4)} ({match.group(5)}, {match.group(6)})",
            "status": item.get("status"),
            "feeds": feeds.get(net),
        }

    seconds = ir.get("seconds", 0.0)
    power = report.get("figures", {}).get("power_mw")
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return {"status": ir.get("status"), "nets": nets, "seconds": seconds, "power_mw": power, "layout": layout}


def main():
    parser = argparse.ArgumentParser(prog="ir_sensitivity.py")
    parser.add_argument("assumed", help="report.json of the run with the assumed chip grid")
    parser.add_argument("sparse", help="report.json of the run with every other chip strap")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        runs = {"assumed": read_run(args.assumed, "assumed"), "sparse": read_run(args.sparse, "sparse")}
    except ReportError as error:
        sys.exit(f"ir_sensitivity: FAIL: {error}")

    # both runs must have judged the same layout, the sparse one on fewer feed points
    if runs["assumed"]["layout"] != runs["sparse"]["layout"]:
        sys.exit("ir_sensitivity: FAIL: the two runs read different layouts")
    for net in NETS:
        assumed = runs["assumed"]["nets"][net]["feeds"]
        sparse = runs["sparse"]["nets"][net]["feeds"]
        if assumed is None or sparse is None:
            sys.exit(f"ir_sensitivity: FAIL: no feed point count of {net} in the ir check's notes")
        if sparse >= assumed:
            sys.exit(f"ir_sensitivity: FAIL: the sparse run fed {net} at {sparse} points, the assumed one at {assumed}")

    lines = [
        "Static IR drop of blr with the chip's TopMetal2 straps at the assumed pitch and at twice it",
        "",
        f"{'grid':8} {'net':4} {'feeds':>6} {'drop %':>8} {'drop mV':>8} {'check':6} worst point",
    ]
    for grid, run in runs.items():
        for net, drop in run["nets"].items():
            lines.append(f"{grid:8} {net:4} {drop['feeds']:6d} {drop['pct']:8.3f} {drop['mv']:8.2f} "
                         f"{drop['status']:6} {drop['at']}")
    lines.append("")
    for net in NETS:
        assumed = runs["assumed"]["nets"][net]["mv"]
        sparse = runs["sparse"]["nets"][net]["mv"]
        ratio = f"{sparse / assumed:.2f} times" if assumed > 0 else "n/a"
        lines.append(f"{net}: the sparse grid's drop is {ratio} the assumed grid's")
    limit = runs["assumed"]["nets"][NETS[0]]["limit_pct"]
    lines.append(f"limit {limit:g} % per net, judged on the assumed grid only")
    for grid, run in runs.items():
        power = "power not reported" if run["power_mw"] is None else f"{run['power_mw']:.2f} mW"
        lines.append(f"{grid} run: {power}, ir check {run['seconds']:.0f} s")
    for name, digest in runs["assumed"]["layout"].items():
        lines.append(f"layout {name} sha256 {digest[:16]}")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")

    # the limit binds the assumed grid; the sparse figure is information for the chip
    if runs["assumed"]["status"] != "pass":
        sys.exit(f"ir_sensitivity: FAIL: the assumed grid's drop check did not pass ({runs['assumed']['status']})")
    print(f"ir_sensitivity: PASS, report in {args.out}")


if __name__ == "__main__":
    main()
