#!/usr/bin/env python3
"""Clock gate duty on a testbench run"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PROBE = Path(__file__).resolve().parent / "blr_duty_probe.sv"
DUTY_LINE = re.compile(r"^DUTY (\S+)\.u_duty_probe (\d+) (\d+)$")


def fail(message):
    print(f"duty: {message}")
    print("duty: FAIL")
    sys.exit(1)


def simulator_command():
    # Take the command from the tool settings, so that this script names no tool.
    command = os.environ.get("SIMULATE", "")
    if not command:
        settings = ROOT / "tools" / "tools.mk"
        for line in settings.read_text().splitlines():
            match = re.match(r"^SIMULATE\s*:?=\s*(.+)$", line)
            if match:
                command = match.group(1).strip()
    if not command:
        fail("no simulator command in SIMULATE or tools/tools.mk")
    return shlex.split(command)


def file_list(design, work):
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    files = [
        cells / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        cells / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        cells / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        cells / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    ]
    files += [ROOT / name for name in design["files"]]
    files.append(PROBE)
    files += [ROOT / name for name in design["bench"]["files"]]
    for path in files:
        if not path.is_file():
            fail(f"missing input {path}")
    listing = work / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing


def bench_plusargs(design, run):
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if words and words[0] == f"+test={run}":
            return words
    fail(f"design.json has no bench run +test={run}")


def main():
    parser = argparse.ArgumentParser(description="Measure how often each clock gate is open")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--run", default="workload", help="test name of the bench run")
    parser.add_argument("--out", default="build/checks/duty")
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()

    os.chdir(ROOT)
    design = json.loads(Path(options.design).read_text())
    work = Path(options.out)
    work.mkdir(parents=True, exist_ok=True)

    # Build the file list and the command
    listing = file_list(design, work)
    period = design["clocks"][0]["period_ns"]
    command = simulator_command() + ["-f", str(listing), "-top", design["bench"]["top"], "+define+FUNCTIONAL"]
    if "timescale" in design["bench"]:
        command += ["--timescale", design["bench"]["timescale"]]
    command += bench_plusargs(design, options.run) + [f"+period_ns={period}"]

    # Run the bench
    log_path = work / f"{options.run}.log"
    print(f"duty: running {' '.join(command)}")
    print(f"duty: log in {log_path}")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the run did not end within {options.timeout} s")
    log_path.write_text(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        print("\n".join(lines[-20:]))
        fail(f"the simulator exited with {result.returncode}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        print("\n".join(lines[-20:]))
        fail("the bench did not pass")

    # Read the counts of every gate
    gates = []
    for line in lines:
        match = DUTY_LINE.match(line.strip())
        if match:
            path = match.group(1).split(".", 2)[-1]
            gates.append((path, int(match.group(2)), int(match.group(3))))
    if not gates:
        fail("the run printed no gate counts")
    if any(cycles == 0 for _, _, cycles in gates):
        fail("a gate saw no clock edge")

    # Report and keep the table
    width = max(len(path) for path, _, _ in gates)
    print(f"duty: {'gate':<{width}}  {'open':>8}  {'cycles':>8}  duty")
    for path, open_cycles, cycles in gates:
        print(f"duty: {path:<{width}}  {open_cycles:>8}  {cycles:>8}  {100.0 * open_cycles / cycles:5.1f}%")
    table = work / f"{options.run}.csv"
    with table.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "open_cycles", "cycles", "duty"])
        for path, open_cycles, cycles in gates:
            writer.writerow([path, open_cycles, cycles, f"{open_cycles / cycles:.4f}"])
    print(f"duty: {len(gates)} gates measured, table in {table}")
    print("duty: PASS")


if __name__ == "__main__":
    main()
