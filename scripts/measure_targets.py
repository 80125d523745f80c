#!/usr/bin/env python3
# Targets that the sign-off command does not measure
"""Measure the starting and final utilization, the outline, the clock insertion delay and skew,
and the fetch path slack, and fail on a missing report or a missed target.

Usage: measure_targets.py SCAN.def FINAL.def REPORTS OUT
"""
import re
import sys

KIT_LEFS = ["build/blr/kit/lef/sg13g2_stdcell.lef", "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"]
UTILIZATION_TARGET = 52.0
FETCH_STAGES = ["grant and pending update", "bank address mux into the macro",
                "SRAM read into the read register", "return mux into the lane registers"]

lines = []
failures = 0


def report(ok, message):
    global failures
    if not ok:
        failures += 1
    line = ("ok   " if ok else "FAIL ") + message
    lines.append(line)
    print("measure_targets: " + line, flush=True)


def read_text(path):
    try:
        return open(path).read()
    except OSError:
        report(False, f"{path} is missing")
        return ""


def master_sizes():
    sizes, blocks = {}, set()
    for path in KIT_LEFS:
        text = read_text(path)
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            sizes[name] = float(size.group(1)) * float(size.group(2))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def areas(path, sizes, blocks):
    text = read_text(path)
    if not text:
        return None
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = macros = 0.0
    for master in re.findall(r"\n\s*- \S+ (\S+)", components):
        if master not in sizes:
            report(False, f"{path}: no LEF size for {master}")
            continue
        if master in blocks:
            macros += sizes[master]
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += sizes[master]
    return cells, macros, die


def core_area(scan_def):
    # The core is the die less the core margin on every side (flow/settings.tcl).
    settings = open("flow/settings.tcl").read()
    margin = float(re.search(r"set core_margin ([0-9.]+)", settings).group(1))
    return margin


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    scan_def, final_def, reports, out = sys.argv[1:]
    sizes, blocks = master_sizes()
    margin = core_area(scan_def)

    # starting utilization and outline
    measured = areas(scan_def, sizes, blocks)
    if measured:
        cells, macros, die = measured
        width, height = die[2] - die[0], die[3] - die[1]
        core = (width - 2 * margin) * (height - 2 * margin)
        start = 100.0 * (cells + macros) / core
        report(abs(start - UTILIZATION_TARGET) <= 1.0,
               f"starting utilization {start:.1f}% (cells {cells:,.0f} um2 after scan replacement, "
               f"macros {macros:,.0f} um2, core {core:,.0f} um2)")
        aspect = width / height
        report(1.8 <= aspect <= 2.3, f"outline {width:.2f} x {height:.2f} um, {aspect:.2f}:1 along the data flow")
        report(abs(macros - 8 * 263946.14) < 10.0, f"macro area {macros:,.0f} um2, eight 1024x64 macros")

    # final utilization
    measured = areas(final_def, sizes, blocks)
    if measured:
        cells, macros, die = measured
        width, height = die[2] - die[0], die[3] - die[1]
        core = (width - 2 * margin) * (height - 2 * margin)
        report(True, f"final utilization {100.0 * (cells + macros) / core:.1f}% "
                     f"(cells {cells:,.0f} um2 without fill and decap)")

    # clock insertion delay and skew
    for corner in ("slow", "fast"):
        text = read_text(f"{reports}/11_final_latency_func_{corner}.rpt")
        for clock in ("clk", "reg_clk"):
            found = re.search(rf"Clock {clock}\nrise -> rise\n.*?\n *([0-9.]+) +([0-9.]+) latency\n *([0-9.]+) skew",
                              text, re.S)
            report(bool(found), f"{clock} at the {corner} corner: insertion delay {found.group(1)} to "
                                f"{found.group(2)} ns, skew {found.group(3)} ns with the 5% derates"
                   if found else f"no latency of {clock} in the {corner} corner report")

    # fetch path slack
    text = read_text(f"{reports}/fetch_paths.rpt")
    for stage in FETCH_STAGES:
        found = re.search(re.escape(stage) + r" +(-?[0-9.]+) +(-?[0-9.]+)", text)
        if not found:
            report(False, f"no figure for the fetch stage '{stage}'")
            continue
        setup, hold = float(found.group(1)), float(found.group(2))
        report(setup >= 0 and hold >= 0, f"fetch stage '{stage}': setup {setup:+.3f} ns, hold {hold:+.3f} ns")

    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("measure_targets: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
