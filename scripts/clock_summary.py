#!/usr/bin/env python3
"""Summarize the clock reports of flow/clock_report.tcl and flow/crossing_padding.tcl.

Reads FOLDER/<stage>_<corner>.rpt for every stage and corner of make clock-report and
FOLDER/crossing_padding.rpt, and prints one table in reStructuredText. Any missing report, missing
section or line that it cannot read fails the summary.
"""
import re
import sys
from pathlib import Path

STAGES = ["6_cts", "7_global_route", "8_detail_route", "9_finish", "final"]
CORNERS = ["slow", "typical", "fast"]

CLOCK_LINE = re.compile(r"^(clk|reg_clk)\s+(all|port)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
DIFF_LINE = re.compile(r"^reg_clk mean less clk mean: (-?\d+\.\d+) ns$")
PORT_LINE = re.compile(r"^port registers of (clk|reg_clk): largest distance from the mean of all its registers (\d+\.\d+) ns$")
BANK_LINE = re.compile(r"^([0-7])\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
PAD_LINE = re.compile(r"^(clk|reg_clk)\s+to (clk|reg_clk)\s+cells on the paths\s+(\d+), hold padding cells\s+(\d+)$")


def fail(message):
    print(f"clock_summary: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {"mean": {}, "port": {}, "banks": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or line.startswith("#") or line.startswith("clock ") or line.startswith("bank "):
            continue
        if line.startswith("  earliest:") or line.startswith("  latest:") or line.startswith("      branch:"):
            continue
        if re.match(r"^    -?\d+\.\d+ \S+$", line):
            continue
        match = CLOCK_LINE.match(line)
        if match:
            if match.group(2) == "all":
                figures["mean"][match.group(1)] = float(match.group(4))
            continue
        match = DIFF_LINE.match(line)
        if match:
            figures["diff"] = float(match.group(1))
            continue
        match = PORT_LINE.match(line)
        if match:
            figures["port"][match.group(1)] = float(match.group(2))
            continue
        match = BANK_LINE.match(line)
        if match:
            figures["banks"][int(match.group(1))] = (float(match.group(2)), float(match.group(4)))
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    if set(figures["mean"]) != {"clk", "reg_clk"} or "diff" not in figures or set(figures["port"]) != {"clk", "reg_clk"}:
        fail(f"{path} lacks a clock, difference or port register line")
    if sorted(figures["banks"]) != list(range(8)):
        fail(f"{path} has banks {sorted(figures['banks'])}, 8 expected")
    return figures


def main():
    if len(sys.argv) != 2:
        fail("usage: clock_summary.py FOLDER")
    folder = Path(sys.argv[1])
    rows = []
    for stage in STAGES:
        for corner in CORNERS:
            figures = read_report(folder / f"{stage}_{corner}.rpt")
            clocks = [value[0] for value in figures["banks"].values()]
            skews = [value[1] for value in figures["banks"].values()]
            rows.append([stage, corner, f"{figures['mean']['clk']:.3f}", f"{figures['mean']['reg_clk']:.3f}",
                         f"{figures['diff']:+.3f}", f"{figures['port']['clk']:.3f}",
                         f"{min(clocks):.3f} to {max(clocks):.3f}", f"{min(skews):.3f} to {max(skews):.3f}"])
    padding = folder / "crossing_padding.rpt"
    if not padding.is_file():
        fail(f"{padding} is missing")
    counts = {}
    for line in padding.read_text().splitlines():
        match = PAD_LINE.match(line.strip())
        if match:
            counts[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
    if set(counts) != {("reg_clk", "clk"), ("clk", "reg_clk")}:
        fail(f"{padding} lacks a direction")
    header = ["stage", "corner", "clk mean", "reg_clk mean", "reg_clk - clk", "clk port registers from mean",
              "A_CLK", "skew y"]
    print(".. list-table:: Clock arrivals in ns (make clock-report)")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)
    print()
    for (source, target), (cells, pads) in counts.items():
        print(f"Scan shift, {source} to {target}: {pads} hold padding cells among {cells} cells on the paths.")


if __name__ == "__main__":
    main()
