#!/usr/bin/env python3
# Port arcs of two hand-off timing models

import argparse
import csv
import re
import sys

CORNERS = ("slow", "typical", "fast")
LIMIT_PS = 50.0
# A stated shift covers the group's arcs up to this much more, so that a rerun of the same layout passes.
STATED_MARGIN_PS = 2.0
TIME_UNITS_NS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
TABLES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall"}
PORT_ARC_TYPES = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge")


class LibertyError(Exception):
    pass


# Split Liberty text into words, strings and punctuation, dropping comments and line continuations.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at character {position}")
            return
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation is not None:
            yield (punctuation, punctuation)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Read the library into a tree of groups and attributes.
def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("the file ends inside a group")
        token = stream[index]
        if expected and token[0] != expected:
            raise LibertyError(f"expected '{expected}', found '{token[1]}' at token {index}")
        index += 1
        return token

    def arguments():
        take("(")
        values = []
        while stream[index][0] != ")":
            kind, value = take()
            if kind not in ("string", "word", ","):
                raise LibertyError(f"unexpected '{value}' in an argument list at token {index}")
            if kind != ",":
                values.append(value)
        take(")")
        return values

    def body(group):
        while True:
            kind, value = take()
            if kind == "}":
                return
            if kind != "word":
                raise LibertyError(f"unexpected '{value}' at token {index}")
            following = stream[index][0] if index < len(stream) else None
            if following == ":":
                take(":")
                parts = []
                while stream[index][0] not in (";", "}"):
                    parts.append(take()[1])
                if stream[index][0] == ";":
                    take(";")
                group.attributes[value] = " ".join(parts)
            elif following == "(":
                values = arguments()
                if index < len(stream) and stream[index][0] == "{":
                    take("{")
                    child = Group(value, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        take(";")
                    group.attributes.setdefault(value, values)
            else:
                raise LibertyError(f"attribute '{value}' has neither ':' nor '(' at token {index}")

    kind, value = take("word")
    if value != "library":
        raise LibertyError(f"the file starts with '{value}', not with a library group")
    library = Group(value, arguments())
    take("{")
    body(library)
    return library


def table_maximum(table):
    numbers = []
    for row in table.attributes.get("values", []):
        for number in row.split(","):
            try:
                numbers.append(float(number))
            except ValueError:
                raise LibertyError(f"table {table.kind} holds '{number}', which is not a number")
    if not numbers:
        raise LibertyError(f"table {table.kind} has no values")
    return max(numbers)


# Collect the port arcs of a model as {(port, clock, timing type, condition, edge): maximum in ns}.
def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(str(error))
    try:
        return model_arcs(parse(text))
    except LibertyError as error:
        raise LibertyError(f"{path}: {error}")


def model_arcs(library):
    unit = library.attributes.get("time_unit", "").strip('"')
    if unit not in TIME_UNITS_NS:
        raise LibertyError(f"time_unit '{unit}' is not one this script reads")
    scale = TIME_UNITS_NS[unit]
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"expected one cell, found {len(cells)}")

    # find the pins and which of them are clocks
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    clocks = {pin.arguments[0] for pin in pins if pin.attributes.get("clock") == "true"}
    if not clocks:
        raise LibertyError("no pin is marked as a clock")

    # take every arc of a port to a clock
    arcs = {}
    for pin in pins:
        port = pin.arguments[0]
        if port in clocks:
            continue
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "").strip('"')
            if timing_type not in PORT_ARC_TYPES:
                raise LibertyError(f"pin {port} has a timing group of type '{timing_type}'")
            if clock not in clocks:
                raise LibertyError(f"pin {port} has a {timing_type} arc to '{clock}', which is not a clock")
            # Early times stand in the groups with an sdf_cond, late times in those without.
            condition = "early" if "sdf_cond" in timing.attributes else "late"
            tables = [table for table in timing.groups if table.kind in TABLES]
            if not tables:
                raise LibertyError(f"the {timing_type} arc of {port} has no delay or constraint table")
            for table in tables:
                key = (port, clock, timing_type, condition, TABLES[table.kind])
                if key in arcs:
                    raise LibertyError(f"{' '.join(key)} stands twice")
                arcs[key] = table_maximum(table) * scale
    if not arcs:
        raise LibertyError("no port arc found")
    return arcs


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


# Read the shifts stated to chip integration from the table that --write-stated writes: corner,
# port group, largest shift in ps and the number of arcs that only one model holds. The table's
# caption names the release that the shifts were measured from.
FIELDS = ["corner", "port group", "largest shift ps", "arcs in one model", "worst arc"]
CAPTION = re.compile(r"^\.\. csv-table:: Port arcs more than \S+ ps from release (\S+)'s$")


def read_stated(path, release):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LibertyError(f"cannot read the stated shifts {path}: {error}")
    captions = [match.group(1) for match in map(CAPTION.match, lines) if match]
    if len(captions) != 1:
        raise LibertyError(f"{path} has no table caption that names the release of its shifts")
    if captions[0] != release:
        raise LibertyError(f"{path} states shifts from release {captions[0]}, not from release {release}")
    rows = [line.strip() for line in lines if line.startswith("   \"")]
    stated = {}
    for row in csv.reader(rows, skipinitialspace=True):
        if len(row) != len(FIELDS):
            raise LibertyError(f"unreadable row in {path}: {row}")
        try:
            stated[(row[0], row[1])] = (float(row[2]), int(row[3]))
        except ValueError:
            raise LibertyError(f"unreadable row in {path}: {row}")
    if not stated:
        raise LibertyError(f"{path} states no shift")
    return stated


def compare_corner(corner, reference_path, other_path, limit_ps, stated=None, table=None):
    print(f"compare_port_arcs: {corner} corner, {other_path} against {reference_path}")
    reference = read_arcs(reference_path)
    other = read_arcs(other_path)
    # compare each arc that either model holds
    failures = []
    groups = {}
    for key in sorted(set(reference) | set(other)):
        port, clock, timing_type, condition, edge = key
        name = f"{port} {timing_type} {condition} {edge} to {clock}"
        entry = groups.setdefault(port_group(port), {"arcs": 0, "worst": 0.0, "arc": "", "missing": 0})
        entry["arcs"] += 1
        if key not in reference or key not in other:
            entry["missing"] += 1
            side = "the reference" if key not in reference else "the other model"
            failures.append((float("inf"), f"{name}: missing from {side}"))
            continue
        difference = round((other[key] - reference[key]) * 1000.0, 1) + 0.0
        if abs(difference) > limit_ps:
            failures.append((abs(difference), f"{name}: {difference:+.1f} ps"))
        if abs(difference) >= abs(entry["worst"]):
            entry["worst"] = difference
            entry["arc"] = f"{port} {timing_type} {condition} {edge}"

    # A group beyond the limit passes only where its shift is stated and no larger than stated.
    beyond = len(failures)
    stated_groups = set()
    if stated is not None:
        for group, entry in groups.items():
            if not entry["missing"] and abs(entry["worst"]) <= limit_ps:
                continue
            bound = stated.get((corner, group))
            if bound and abs(entry["worst"]) <= abs(bound[0]) + STATED_MARGIN_PS and entry["missing"] == bound[1]:
                stated_groups.add(group)
        failures = [failure for failure in failures if failure[1].split(" ")[0] not in
                    {port for port in {key[0] for key in set(reference) | set(other)} if port_group(port) in stated_groups}]

    # print the worst difference of each port group, then the worst arcs
    print(f"{'port group':<16} {'arcs':>5} {'worst ps':>9} {'one model':>9}  {'result':<6} worst arc")
    for group, entry in sorted(groups.items()):
        failed = entry["missing"] or abs(entry["worst"]) > limit_ps
        result = "stated" if group in stated_groups else ("FAIL" if failed else "pass")
        print(f"{group:<16} {entry['arcs']:>5} {entry['worst']:>+9.1f} {entry['missing']:>9}  {result:<6} {entry['arc']}")
        if table is not None and failed:
            table.append({"corner": corner, "port group": group, "largest shift ps": f"{entry['worst']:+.1f}",
                          "arcs in one model": entry["missing"], "worst arc": entry["arc"]})
    failures.sort(key=lambda failure: -failure[0])
    for _, failure in failures[:20]:
        print(f"  FAIL {failure}")
    if len(failures) > 20:
        print(f"  ... and {len(failures) - 20} more")
    verdict = "FAIL" if failures else "pass"
    print(f"Port arcs {corner}: {verdict}, {beyond} of {len(set(reference) | set(other))} arcs "
          f"beyond {limit_ps:g} ps or missing, {beyond - len(failures)} of them in stated groups")
    return not failures


def main():
    parser = argparse.ArgumentParser(prog="compare_port_arcs.py")
    parser.add_argument("--design", default="blr")
    parser.add_argument("--limit-ps", type=float, default=LIMIT_PS)
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated corner names")
    parser.add_argument("--release", required=True, help="version of the reference release")
    parser.add_argument("--stated", help="CSV of the shifts stated to chip integration")
    parser.add_argument("--write-stated", help="write the shifts beyond the limit to this CSV")
    parser.add_argument("reference", help="hand-off folder of the reference release")
    parser.add_argument("other", help="hand-off folder to compare with it")
    args = parser.parse_args()

    passed = True
    stated = None
    if args.stated:
        try:
            stated = read_stated(args.stated, args.release)
        except LibertyError as error:
            print(f"compare_port_arcs: FAIL, {error}")
            sys.exit(1)
    table = [] if args.write_stated else None
    for corner in args.corners.split(","):
        reference_path = f"{args.reference}/{args.design}_{corner}.lib"
        other_path = f"{args.other}/{args.design}_{corner}.lib"
        try:
            passed &= compare_corner(corner, reference_path, other_path, args.limit_ps, stated, table)
        except LibertyError as error:
            print(f"Port arcs {corner}: FAIL, cannot read the models: {error}")
            passed = False
    if table is not None:
        with open(args.write_stated, "w") as handle:
            handle.write(f".. Generated by scripts/compare_port_arcs.py --write-stated from {args.other}\n"
                         f"   against {args.reference}. Do not edit.\n\n")
            handle.write(f".. csv-table:: Port arcs more than {args.limit_ps:g} ps from release {args.release}'s\n")
            handle.write("   :header: " + ", ".join(f'"{field}"' for field in FIELDS) + "\n\n")
            for row in table:
                handle.write("   " + ", ".join(f'"{row[field]}"' for field in FIELDS) + "\n")
        print(f"compare_port_arcs: {len(table)} shifts beyond {args.limit_ps:g} ps written to {args.write_stated}")
    print(f"compare_port_arcs: {'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
