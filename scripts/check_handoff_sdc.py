#!/usr/bin/env python3
# Hand-off constraints against their mode and grade

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# case analysis of each mode on the test ports
MODES = {
    "func": {"scan_en": "0", "test_mode": "0"},
    "shift": {"scan_en": "1", "test_mode": "1"},
}

# commands that write_sdc gives and the check reads past
KNOWN = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "set_logic_zero",
    "set_logic_one", "set_logic_dc",
}


class CheckError(Exception):
    pass


def say(message):
    print(f"check_handoff_sdc: {message}", flush=True)


# split a command into words, keeping braces, brackets and quotes whole
def words(command):
    found = []
    word = ""
    depth = 0
    quoted = False
    for character in command:
        if character in "{[" and not quoted:
            depth += 1
        elif character in "}]" and not quoted:
            depth -= 1
            if depth < 0:
                return None
        elif character == '"' and depth == 0:
            quoted = not quoted
        if character.isspace() and depth == 0 and not quoted:
            if word:
                found.append(word)
            word = ""
        else:
            word += character
    if depth != 0 or quoted:
        return None
    if word:
        found.append(word)
    return found


# the commands of a file, each with the number of its first line
def commands(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = []
    text = ""
    start = 0
    for number, line in enumerate(lines, 1):
        if not text:
            start = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        text += line
        if line.endswith("\\"):
            text = text[:-1] + " "
            continue
        found.append((start, text))
        text = ""
    if text:
        found.append((start, text))
    return found


def objects(word_list, kind):
    names = []
    for word in word_list:
        for group in re.findall(kind + r"\s+(\{[^}]*\}|\S+?)\]", word):
            names += group.strip("{}").split()
    return names


def option(word_list, name):
    if name in word_list:
        index = word_list.index(name)
        if index + 1 < len(word_list):
            return word_list[index + 1]
    return None


def ns(value):
    text = f"{value:g}"
    return text if "." in text or "e" in text else text + ".0"


def faults(count):
    return f"{count} fault" if count == 1 else f"{count} faults"


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# the limit of one clock in one mode: the first entry that matches and sets the period
def period_limit(limits, clock, mode):
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", "*")
        names = [names] if isinstance(names, str) else names
        if not any(fnmatch.fnmatchcase(clock, pattern) for pattern in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "period_ns" in entry:
            return float(entry["period_ns"])
    return None


def check_file(path, mode, limits_path, clocks):
    name = os.path.basename(path)
    failures = []

    def fail(message):
        failures.append(message)
        say(f"FAIL {name}: {message}")

    try:
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {limits_path}: {error}")
    say(f"{name}: mode {mode}, limits from {limits_path}")

    created = {}
    cases = {}
    bounds = []
    for line, command in commands(path):
        word_list = words(command)
        if not word_list or word_list[0] not in KNOWN:
            fail(f"cannot read line {line}: {command[:80]}")
            continue
        verb = word_list[0]
        if verb in ("create_clock", "create_generated_clock"):
            clock = option(word_list, "-name")
            period = number(option(word_list, "-period"))
            if clock is None or (verb == "create_clock" and period is None):
                fail(f"cannot read the clock on line {line}")
                continue
            if clock in created:
                fail(f"clock {clock} is created twice")
            created[clock] = (period, objects(word_list, "get_ports"), verb)
        elif verb == "set_case_analysis":
            ports = objects(word_list[2:], "get_ports")
            if len(word_list) < 3 or not (ports or objects(word_list[2:], "get_pins")):
                fail(f"cannot read the case analysis on line {line}")
                continue
            for port in ports:
                cases.setdefault(port, []).append(word_list[1])
        elif verb == "set_max_delay":
            bound = number(word_list[-1])
            if bound is None:
                fail(f"cannot read the bound on line {line}")
                continue
            bounds.append((line, bound))

    # clocks and their periods
    for clock in clocks:
        if clock not in created:
            fail(f"clock {clock} is missing")
    for clock, (period, ports, verb) in sorted(created.items()):
        if verb != "create_clock":
            fail(f"clock {clock} is a generated clock, which the limits do not give")
            continue
        if clock in clocks and ports != [clock]:
            fail(f"clock {clock} is on {' '.join(ports) or 'no port'}, its own port expected")
            continue
        limit = period_limit(limits, clock, mode)
        if limit is None:
            fail(f"no period limit for clock {clock} in mode {mode}")
        elif abs(period - limit) > 1e-4:
            fail(f"clock {clock} has period {ns(period)} ns, {ns(limit)} ns expected")
        else:
            say(f"{name}: clock {clock} on {' '.join(ports) or 'no port'}, period {ns(period)} ns as expected")

    # case analysis of the test ports
    for port, value in MODES[mode].items():
        held = sorted(set(cases.get(port, [])))
        if not held:
            fail(f"{port} has no case analysis, {value} expected")
        elif held != [value]:
            fail(f"{port} is held at {' and '.join(held)}, {value} expected")
        else:
            say(f"{name}: {port} held at {value} as expected")
    for port in sorted(set(cases) - set(MODES[mode])):
        say(f"{name}: note: {port} is also held at {' and '.join(sorted(set(cases[port])))}")

    # bounds of the crossings and resets
    longest = limits.get("timing", {}).get("max_delay_ns")
    if bounds and longest is None:
        fail("the limits give no longest set_max_delay")
    elif bounds:
        over = [(line, bound) for line, bound in bounds if bound > float(longest) + 1e-4]
        for line, bound in over:
            fail(f"set_max_delay on line {line} is {ns(bound)} ns, over the {ns(float(longest))} ns limit")
        if not over:
            say(f"{name}: {len(bounds)} set_max_delay bounds, the longest {ns(max(b for _, b in bounds))} ns, "
                f"within {ns(float(longest))} ns")

    say(f"{name}: FAIL, {faults(len(failures))}" if failures else f"{name}: PASS")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(
        description="Check that each hand-off SDC holds its mode's case analysis on scan_en and test_mode, every "
                    "clock of the design at its level's period, and set_max_delay bounds within the level's limit.")
    parser.add_argument("--sdc", nargs=3, action="append", required=True, metavar=("FILE", "MODE", "LIMITS"),
                        help="a hand-off SDC, its mode (func or shift) and its level's limits file")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file with the clocks")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as handle:
            clocks = [clock["port"] for clock in json.load(handle)["clocks"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        say(f"FAIL, cannot read the clocks of {arguments.design}: {error}")
        return 1
    if not clocks:
        say(f"FAIL, {arguments.design} names no clock")
        return 1

    total = 0
    for path, mode, limits in arguments.sdc:
        if mode not in MODES:
            say(f"FAIL, mode {mode} is not one of {', '.join(MODES)}")
            return 1
        try:
            total += check_file(path, mode, limits, clocks)
        except CheckError as error:
            say(f"FAIL, {error}")
            total += 1
    if total:
        say(f"FAIL, {faults(total)} in {len(arguments.sdc)} files checked")
        return 1
    say(f"PASS, {len(arguments.sdc)} files checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
