#!/usr/bin/env python3
# Reset start check

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tb/blr_tb.sv"
MONITOR = ["tests/reset_start/blr_reset_start_monitor.sv", "tests/reset_start/blr_reset_start_bind.sv"]
START_PATTERN = re.compile(r"^reset start: u_rst_sync\.stage\[1\] ([01]), drop_valid ([01])$", re.MULTILINE)
FALLS_PATTERN = re.compile(r"^reset start: core_rst_n fell (\d+) times before rst_n rose$", re.MULTILINE)


class CheckError(Exception):
    pass


def say(message):
    print(f"reset start: {message}", flush=True)


def read_design(copy):
    path = os.path.join(copy, "design.json")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    files = design.get("files") or []
    if not files:
        raise CheckError(f"{path} lists no RTL")
    return design, [os.path.join(copy, name) for name in files]


# find each chosen bench run by the first case of its +test= list
def chosen_runs(design, names):
    plusargs = design.get("bench", {}).get("plusargs") or []
    if not plusargs:
        raise CheckError("design.json lists no bench runs")
    runs = {}
    for entry in plusargs:
        words = shlex.split(entry)
        tests = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(tests) != 1:
            raise CheckError(f"bench run '{entry}' has no single +test=")
        cases = tests[0].split(",")
        runs[cases[0]] = {"name": cases[0], "plusargs": words, "cases": cases}
    missing = [name for name in names if name not in runs]
    if missing:
        raise CheckError(f"no bench run starts with {', '.join(missing)}")
    return [runs[name] for name in names]


def write_file_list(path, models, sources):
    entries = models + sources + [BENCH] + MONITOR
    for entry in entries:
        if not os.path.isfile(entry) or os.path.getsize(entry) == 0:
            raise CheckError(f"missing input {entry}")
    with open(path, "w") as handle:
        handle.write("\n".join(entries) + "\n")


def simulate(simulator, start, file_list, run, seed, work, period_ns, limit):
    log = os.path.join(work, f"{run['name']}_seed{seed}.log")
    if os.path.exists(log):
        os.remove(log)
    command = (shlex.split(simulator) + shlex.split(start.replace("SEED", str(seed)))
               + ["-f", file_list, "-top", "blr_tb"] + run["plusargs"] + [f"+period_ns={period_ns}"])
    began = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - began
    say(f"seed {seed} {run['name']}: exit {status} after {seconds:.1f} s")
    return {"run": run, "seed": seed, "log": log, "status": status}


# A passing run must have started, drawn its start, run every case and reached its verdict.
def judge_run(result):
    name = f"seed {result['seed']} {result['run']['name']}"
    problems = []
    try:
        with open(result["log"]) as handle:
            log = handle.read()
    except OSError:
        log = ""
        problems.append(f"{name}: no log")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)(.*)$", log, re.MULTILINE)
    result["verdict"] = verdicts[-1][0] if verdicts else None
    result["bench_message"] = verdicts[-1][1].lstrip(": ") if verdicts else ""
    starts = START_PATTERN.findall(log)
    falls = FALLS_PATTERN.findall(log)
    if len(starts) != 1:
        problems.append(f"{name}: the monitor gave {len(starts)} start reports")
    else:
        result["stage"], result["drop_valid"] = starts[0]
    if len(falls) != 1:
        problems.append(f"{name}: the monitor did not see rst_n rise")
    else:
        result["falls"] = int(falls[0])
    if result["verdict"] is None:
        problems.append(f"{name}: the bench gave no verdict")
    if result["verdict"] == "FAIL":
        return problems
    if result["status"] != 0:
        problems.append(f"{name}: the simulator ended with {result['status']}")
    for case in result["run"]["cases"]:
        if not re.search(rf"^cycle -?\d+: case {re.escape(case)} done", log, re.MULTILINE):
            problems.append(f"{name}: case {case} did not run to its end")
    return problems


def run_check(arguments):
    simulator = os.environ.get("SIMULATE", "")
    start = os.environ.get("SIMULATE_START", "")
    if not simulator:
        raise CheckError("SIMULATE is not set (the simulator command of the tool settings)")
    if "SEED" not in start:
        raise CheckError("SIMULATE_START does not place SEED (the start options of the tool settings)")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    memories = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
              os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(memories, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v")]

    # chosen runs and the RTL under test
    design, _ = read_design(ROOT)
    runs = chosen_runs(design, arguments.runs)
    period_ns = design["clocks"][0]["period_ns"]
    _, sources = read_design(arguments.design)
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "files.f")
    write_file_list(file_list, models, sources)
    say(f"{len(sources)} RTL files from {arguments.design}, runs {', '.join(arguments.runs)}, "
        f"seeds {' '.join(str(seed) for seed in arguments.seeds)}")

    # simulate every run from every seed
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for seed in arguments.seeds:
            for run in runs:
                jobs.append(pool.submit(simulate, simulator, start, file_list, run, seed, arguments.work,
                                        period_ns, arguments.timeout))
        results = [job.result() for job in jobs]

    # judge the runs and report each seed's start
    problems = []
    failures = []
    held = {}
    for seed in arguments.seeds:
        for result in (result for result in results if result["seed"] == seed):
            problems += judge_run(result)
            if result["verdict"] == "FAIL":
                failures.append(result)
            if "stage" in result and "falls" in result:
                is_held = result["stage"] == "0" and result["falls"] == 0
                held.setdefault(seed, []).append((is_held, result["drop_valid"]))
                fall_text = {0: "never falls", 1: "falls once"}.get(result["falls"], f"falls {result['falls']} times")
                say(f"seed {seed} {result['run']['name']}: u_rst_sync.stage[1] starts {result['stage']}, "
                    f"drop_valid {result['drop_valid']}, core_rst_n {fall_text} before rst_n rises, "
                    f"bench {result['verdict']}")

    # The check is blind unless some seeds hold the synchronized reset through the first reset.
    held_seeds = [seed for seed, entries in held.items() if all(entry[0] for entry in entries)]
    shut_seeds = [seed for seed in held_seeds if all(entry[1] == "0" for entry in held[seed])]
    say(f"synchronized reset held at 0 from the start in seeds {' '.join(map(str, held_seeds)) or 'none'}, "
        f"with drop_valid low as well in {' '.join(map(str, shut_seeds)) or 'none'}")
    if not failures:
        if len(held_seeds) < arguments.least_held:
            problems.append(f"only {len(held_seeds)} seeds hold the synchronized reset, "
                            f"{arguments.least_held} are needed, so choose other seeds")
        if not shut_seeds:
            problems.append("no seed holds the synchronized reset with drop_valid low, so choose other seeds")
    return problems, failures


def main():
    parser = argparse.ArgumentParser(description="Run bench runs on the RTL from random two-state starts of blr.")
    parser.add_argument("--design", default=ROOT, help="copy with design.json and rtl/ under test")
    parser.add_argument("--work", required=True, help="folder for the file list and logs")
    parser.add_argument("--seeds", type=int, nargs="+", required=True, help="seeds of the start values")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs, named by their first case")
    parser.add_argument("--least-held", type=int, default=3,
                        help="seeds that must hold the synchronized reset at 0 from the start")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, one thread each")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one simulation")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    began = time.time()
    try:
        problems, failures = run_check(arguments)
    except CheckError as error:
        say(str(error))
        print("RESET START FAIL: not judged", flush=True)
        return 1

    for failure in failures:
        say(f"seed {failure['seed']} {failure['run']['name']}: bench FAIL, {failure['bench_message']}")
    for problem in problems:
        say(problem)
    say(f"done in {time.time() - began:.0f} s")
    if failures:
        first = failures[0]
        print(f"RESET START FAIL: bench failed on seed {first['seed']} run {first['run']['name']} "
              f"({len(failures)} failing runs)", flush=True)
        return 1
    if problems:
        print(f"RESET START FAIL: not judged, {len(problems)} problems", flush=True)
        return 1
    print("RESET START PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
