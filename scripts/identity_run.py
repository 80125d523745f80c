#!/usr/bin/env python3
# Differential run of two RTL copies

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
MONITOR = ["tests/identity/blr_identity_monitor.sv", "tests/identity/blr_identity_bind.sv"]
CASES = "tests/cases"
CLK_FIELDS = ["m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "m_axis_tdata", "reg_ack", "reg_rdata", "scan_out"]
REG_FIELDS = ["reg_ack", "reg_rdata"]


class CheckError(Exception):
    pass


def say(message):
    print(f"identity: {message}", flush=True)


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


def output_ports(copy):
    path = os.path.join(copy, "rtl", "blr.sv")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    header = text.split(");", 1)[0]
    return sorted(re.findall(r"^\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header, re.MULTILINE))


# list the bench's runs and make sure that every case folder is in one
def bench_runs(design, bench):
    plusargs = design.get("bench", {}).get("plusargs") or []
    if not plusargs:
        raise CheckError("design.json lists no bench runs")
    runs = []
    named = set()
    for entry in plusargs:
        words = shlex.split(entry)
        tests = [word.split("=", 1)[1] for word in words if word.startswith("+test=")]
        if len(tests) != 1:
            raise CheckError(f"bench run '{entry}' has no single +test=")
        cases = tests[0].split(",")
        named.update(cases)
        runs.append({"name": tests[0].replace(",", "+"), "plusargs": words, "cases": cases})
    cases = os.path.join(bench, CASES)
    if not os.path.isdir(cases):
        raise CheckError(f"no case folder {cases}")
    folders = sorted(name for name in os.listdir(cases) if os.path.isfile(os.path.join(cases, name, "stim.hex")))
    missing = [name for name in folders if name not in named]
    if missing:
        raise CheckError(f"case folders in no bench run: {', '.join(missing)}")
    absent = sorted(name for name in named if name not in folders)
    if absent:
        raise CheckError(f"bench runs name cases without a folder: {', '.join(absent)}")
    return runs, folders


def write_file_list(path, models, sources, bench):
    entries = models + sources + [os.path.join(bench, BENCH)] + [os.path.join(ROOT, name) for name in MONITOR]
    for entry in entries:
        if not os.path.isfile(entry) or os.path.getsize(entry) == 0:
            raise CheckError(f"missing input {entry}")
    with open(path, "w") as handle:
        handle.write("\n".join(entries) + "\n")


def simulate(simulator, file_list, run, bench, work, label, period_ns, limit):
    dump = os.path.join(work, f"{run['name']}.dump")
    log = os.path.join(work, f"{run['name']}.log")
    for stale in (dump, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = shlex.split(simulator) + ["-f", file_list, "-top", "blr_tb"] + run["plusargs"] + [
        f"+period_ns={period_ns}", f"+identity_dump={dump}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, cwd=bench, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - start
    say(f"{label} {run['name']}: exit {status} after {seconds:.1f} s")
    return {"run": run, "label": label, "dump": dump, "log": log, "status": status}


# A run counts only when it started, ran every case, reached its verdict and closed a full dump.
def judge_run(result):
    problems = []
    name = f"{result['label']} {result['run']['name']}"
    if result["status"] != 0:
        problems.append(f"{name}: the simulator ended with {result['status']}")
    try:
        with open(result["log"]) as handle:
            log = handle.read()
    except OSError:
        log = ""
        problems.append(f"{name}: no log")
    for case in result["run"]["cases"]:
        if not re.search(rf"^cycle -?\d+: case {re.escape(case)} done", log, re.MULTILINE):
            problems.append(f"{name}: case {case} did not run to its end")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", log, re.MULTILINE)
    result["verdict"] = verdicts[-1] if verdicts else None
    if not verdicts:
        problems.append(f"{name}: the bench gave no verdict")
    bench_cycles = re.findall(r"^FIGURE cycles (\d+)", log, re.MULTILINE)
    try:
        with open(result["dump"]) as handle:
            lines = handle.read().splitlines()
    except OSError:
        lines = []
    result["lines"] = lines
    trailer = lines[-1].split() if lines else []
    if len(trailer) != 3 or trailer[0] != "end":
        problems.append(f"{name}: the dump is missing or cut")
    else:
        clk_cycles, reg_cycles = int(trailer[1]), int(trailer[2])
        if len(lines) != clk_cycles + reg_cycles + 3:
            problems.append(f"{name}: the dump holds {len(lines) - 3} records, its trailer counts "
                            f"{clk_cycles + reg_cycles}")
        if not bench_cycles or clk_cycles <= int(bench_cycles[-1]):
            problems.append(f"{name}: the dump covers {clk_cycles} clk cycles, short of the bench's run")
        result["cycles"] = (clk_cycles, reg_cycles)
    return problems


def describe(line, fields):
    words = line.split()
    return dict(zip(fields, words[2:])) if len(words) >= 2 else {}


# report the first record in which the two dumps part
def compare_dumps(reference, candidate):
    name = reference["run"]["name"]
    first, second = reference["lines"], candidate["lines"]
    if first[:2] != second[:2]:
        return f"{name}: the dumps list other fields"
    for index in range(2, min(len(first), len(second))):
        if first[index] == second[index]:
            continue
        words = first[index].split()
        domain = words[0]
        if domain == "end":
            return f"{name}: the runs end in other cycles ({first[index]} against {second[index]})"
        fields = CLK_FIELDS if domain == "clk" else REG_FIELDS
        old, new = describe(first[index], fields), describe(second[index], fields)
        parts = [f"{field} {old.get(field)} -> {new.get(field)}" for field in fields
                 if old.get(field) != new.get(field)]
        return f"{name}: first difference in {domain} cycle {words[1]}: {', '.join(parts)}"
    if len(first) != len(second):
        return f"{name}: one dump is longer ({len(first)} against {len(second)} lines)"
    return None


def run_check(arguments):
    simulator = os.environ.get("SIMULATE", "")
    if not simulator:
        raise CheckError("SIMULATE is not set (the simulator command of the tool settings)")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    memories = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(cells, "sg13g2_udp.v"), os.path.join(cells, "sg13g2_stdcell.v"),
              os.path.join(memories, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
              os.path.join(memories, "RM_IHPSG13_1P_1024x64_c2_bm_bist.v")]

    # runs and cases of the bench
    bench = os.path.abspath(arguments.bench)
    design, _ = read_design(bench)
    runs, folders = bench_runs(design, bench)
    period_ns = design["clocks"][0]["period_ns"]
    say(f"{len(runs)} bench runs of {bench} cover all {len(folders)} cases, clk period {period_ns} ns")

    # both copies and their outputs
    copies = {"reference": arguments.reference, "candidate": arguments.candidate}
    file_lists = {}
    for label, copy in copies.items():
        _, sources = read_design(os.path.abspath(copy))
        ports = output_ports(copy)
        unwatched = sorted(set(ports) - set(CLK_FIELDS))
        if unwatched or not ports:
            raise CheckError(f"{label} {copy}: outputs of blr outside the dump: {', '.join(unwatched) or 'none found'}")
        work = os.path.join(os.path.abspath(arguments.work), label)
        os.makedirs(work, exist_ok=True)
        file_lists[label] = os.path.join(work, "files.f")
        write_file_list(file_lists[label], models, sources, bench)
        say(f"{label}: {len(sources)} RTL files from {copy}")

    # simulate both copies on every run
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for run in runs:
            for label in copies:
                jobs.append(pool.submit(simulate, simulator, file_lists[label], run, bench,
                                        os.path.join(os.path.abspath(arguments.work), label), label, period_ns,
                                        arguments.timeout))
        results = [job.result() for job in jobs]

    # judge the runs and compare them
    problems = []
    differences = []
    for run in runs:
        pair = {result["label"]: result for result in results if result["run"] is run}
        reference_problems = judge_run(pair["reference"])
        candidate_problems = judge_run(pair["candidate"])
        problems += reference_problems
        if pair["reference"].get("verdict") == "FAIL":
            problems.append(f"reference {run['name']}: the bench fails on release {arguments.release}'s RTL")
        if "cycles" not in pair["reference"] or "cycles" not in pair["candidate"]:
            problems += candidate_problems
            continue
        difference = compare_dumps(pair["reference"], pair["candidate"])
        clk_cycles, reg_cycles = pair["reference"]["cycles"]

        # A planted difference may stop the bench after the first differing record, which is then enough.
        if not (difference and arguments.expect_difference):
            problems += candidate_problems
        if difference:
            differences.append(difference)
            say(f"{difference} (bench {pair['candidate']['verdict']} on the candidate)")
        else:
            say(f"{run['name']}: identical over {clk_cycles} clk and {reg_cycles} reg_clk cycles")
        for result in pair.values():
            result["lines"] = None
    return problems, differences, len(runs)


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of two RTL copies on every bench run.")
    parser.add_argument("--release", required=True, help="name of the reference release, for the messages")
    parser.add_argument("--bench", required=True, help="folder with tb/, tests/cases and the design.json of the bench runs")
    parser.add_argument("--reference", required=True, help="copy with design.json and rtl/ of the release")
    parser.add_argument("--candidate", required=True, help="copy with design.json and rtl/ under test")
    parser.add_argument("--work", required=True, help="folder for file lists, logs and dumps")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once, one thread each")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one simulation")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when every run completes and some run differs")
    arguments = parser.parse_args()

    try:
        problems, differences, count = run_check(arguments)
    except CheckError as error:
        say(str(error))
        say("FAIL")
        return 1

    for problem in problems:
        say(problem)
    if problems:
        say(f"{len(problems)} problems, so the comparison is not complete")
        say("FAIL")
        return 1
    say(f"{count - len(differences)} passed, {len(differences)} failed")
    if arguments.expect_difference:
        if differences:
            say("the planted difference was found, as it must be")
            return 0
        say("no run shows the planted difference")
        say("FAIL")
        return 1
    if differences:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
