#!/usr/bin/env python3
# Bank proof against a release

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PROOF = os.path.join(ROOT, "tests", "identity", "bank")
MODELS = ["blr_sram_macro_model.sv", "blr_clock_cell_model.sv", "blr_bank_proof.sv"]
BANK = "rtl/blr_bank.sv"
SOURCES = ["rtl/blr_pkg.sv", "rtl/blr_clock_gate.sv", "rtl/blr_sram_1024x64.sv", BANK]
RENAMED = r"\b(blr_pkg|blr_clock_gate|blr_sram_1024x64|blr_bank)\b"
BANKS = 8

# Release 1.2 saves SRAM reads as the current bank does, so its held copy gets lemmas of its own.
RELEASES = {"1.1": [], "1.2": ["REFERENCE_SAVES_READS"]}

# The port check runs without the lemmas, so that a planted difference shows at the bank's pins.
TASKS = {
    "prove": {"mode": "prove", "depth": 8, "defines": ["BANK_PROOF_LEMMAS"]},
    "cover": {"mode": "cover", "depth": 24, "defines": []},
    "ports": {"mode": "bmc", "depth": 24, "defines": []},
}


class CheckError(Exception):
    pass


def say(message):
    print(f"identity bank: {message}", flush=True)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def header(text):
    return re.sub(r"\s+", " ", text.split(");", 1)[0].split("module", 1)[-1]).strip()


def check_ports(reference, candidate):
    old, new = read(os.path.join(reference, BANK)), read(os.path.join(candidate, BANK))
    if header(old) != header(new):
        raise CheckError("the ports or parameters of blr_bank differ between the copies")
    say("blr_bank has the same ports and parameters in both copies")


# Read the release's bank with its own package, clock gate and SRAM wrapper, each renamed, so that
# the current package may change.
def write_sources(work, reference, candidate):
    sources = []
    for name in SOURCES:
        text = read(os.path.join(reference, name))
        if not re.search(r"^(module|package) " + RENAMED, text, re.MULTILINE):
            raise CheckError(f"{reference}/{name} declares none of the renamed units")
        release = os.path.join(work, "release_" + os.path.basename(name))
        with open(release, "w") as handle:
            handle.write(re.sub(RENAMED, r"\1_release", text))
        sources.append(release)
    sources += [os.path.join(candidate, name) for name in SOURCES]
    sources += [os.path.join(PROOF, name) for name in MODELS]
    for source in sources:
        if not os.path.isfile(source):
            raise CheckError(f"missing input {source}")
    return sources


def write_job(path, bank, sources, release):
    lines = ["[tasks]"] + list(TASKS) + ["", "[options]"]
    for name, task in TASKS.items():
        lines += [f"{name}: mode {task['mode']}", f"{name}: depth {task['depth']}"]
    lines += ["multiclock on", "", "[engines]", "smtbmc yices", "", "[script]"]
    for name, task in TASKS.items():
        defines = " ".join(f"-D {define}" for define in task["defines"] + RELEASES[release])
        lines.append(f"{name}: read_slang --top blr_bank_proof -G BANK={bank} {defines} {' '.join(sources)}")
    lines += ["prep -top blr_bank_proof", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# run one task and read its verdict from the status file
def run_task(job, task, limit):
    start = time.time()
    command = ["sby", "-f", job, task]
    log = os.path.splitext(job)[0] + f"_{task}.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=os.path.dirname(job), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit, env=dict(os.environ, TMPDIR="/tmp")).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - start
    text = read(log)
    found = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    verdict = found[-1] if found else "ERROR"
    failed = sorted(set(re.findall(r"Assert failed in blr_bank_proof: \S*?blr_bank_proof\.sv:(\d+)", text)))
    unreached = re.findall(r"Unreached cover statement at \S*?:(\d+)", text)
    return {"verdict": verdict, "status": status, "seconds": seconds, "log": log,
            "failed": failed, "unreached": unreached}


def assertion_text(line):
    lines = read(os.path.join(PROOF, "blr_bank_proof.sv")).splitlines()
    return lines[int(line) - 1].strip() if 0 < int(line) <= len(lines) else f"line {line}"


def main():
    parser = argparse.ArgumentParser(description="Prove each bank of the candidate equal to a release's bank.")
    parser.add_argument("--release", required=True, choices=sorted(RELEASES), help="the reference release")
    parser.add_argument("--reference", required=True, help="copy with rtl/ of the release")
    parser.add_argument("--candidate", required=True, help="copy with rtl/ under test")
    parser.add_argument("--work", required=True, help="folder for the jobs and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one task")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when every bank's ports differ from the release's")
    arguments = parser.parse_args()

    try:
        check_ports(arguments.reference, arguments.candidate)
        shutil.rmtree(arguments.work, ignore_errors=True)
        os.makedirs(arguments.work)
        work = os.path.abspath(arguments.work)
        sources = write_sources(work, os.path.abspath(arguments.reference), os.path.abspath(arguments.candidate))
    except CheckError as error:
        say(str(error))
        say("FAIL")
        return 1

    # Prove every bank number, since each decodes its own writes and fetches.
    tasks = ["prove", "ports"] if arguments.expect_difference else ["prove", "cover"]
    problems = []
    differences = 0
    for bank in range(BANKS):
        job = os.path.join(work, f"bank{bank}.sby")
        write_job(job, bank, sources, arguments.release)
        for task in tasks:
            result = run_task(job, task, arguments.timeout)
            say(f"bank {bank} {task}: {result['verdict']} after {result['seconds']:.1f} s")
            for line in result["failed"]:
                say(f"bank {bank} {task}: fails {assertion_text(line)} (line {line})")
            if task == "prove" and arguments.expect_difference:
                if result["verdict"] != "FAIL":
                    problems.append(f"bank {bank}: the proof ended {result['verdict']} instead of FAIL, "
                                    f"see {result['log']}")
            elif task == "prove" and result["verdict"] != "PASS":
                problems.append(f"bank {bank}: the proof ended {result['verdict']}, see {result['log']}")
            if task == "cover" and (result["verdict"] != "PASS" or result["unreached"]):
                problems.append(f"bank {bank}: cover statements unreached, so the proof may be vacuous, "
                                f"see {result['log']}")
            if task == "ports":
                if result["verdict"] == "FAIL" and result["failed"]:
                    differences += 1
                else:
                    problems.append(f"bank {bank}: the port check ended {result['verdict']} with no failed "
                                    f"assertion, see {result['log']}")

    for problem in problems:
        say(problem)
    if problems:
        say("FAIL")
        return 1
    if arguments.expect_difference:
        say(f"all {differences} banks differ from release {arguments.release}'s bank, as they must")
        return 0
    say(f"all {BANKS} banks proved equal to release {arguments.release}'s bank from reset")
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
