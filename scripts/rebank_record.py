#!/usr/bin/env python3
"""Rebank record of the hand-off"""

import argparse
import gzip
import os
import re
import sys
from collections import Counter

MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
WITHDRAWN = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
BANKS = 8
SLOTS = 16
WORDS_PER_SLOT = 64
STAGES = 4
ARM = 7
CHUNK = 1 << 22
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def fail(text):
    print(f"rebank_record: FAIL {text}")
    sys.exit(1)


def read_skew(path):
    """Return the BANK_SKEW table of the RTL package."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bBANK_SKEW\s*\[\s*(\d+)\s*\]\s*=\s*'\{([^}]*)\}\s*;", text)
    if not match:
        fail(f"{path} gives no BANK_SKEW table")
    values = []
    for item in match.group(2).split(","):
        literal = re.fullmatch(r"\s*(?:\d+\s*)?(?:'([sS]?[dDhHbBoO]))?\s*([0-9a-fA-F_]+)\s*", item)
        if not literal:
            fail(f"cannot read the BANK_SKEW entry '{item.strip()}' in {path}")
        base = {"d": 10, "h": 16, "b": 2, "o": 8}[(literal.group(1) or "d")[-1].lower()]
        values.append(int(literal.group(2).replace("_", ""), base))
    if int(match.group(1)) != BANKS or sorted(values) != list(range(BANKS)):
        fail(f"BANK_SKEW in {path} is {values}, not a permutation of 0 to {BANKS - 1}")
    return values


def read_macros(path):
    """Return units per micron and the placed macros as (bank, name, x, y, orientation)."""
    units = None
    macros = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            pending += line
            if ";" not in line:
                continue
            statement = pending
            pending = ""
            if MACRO not in statement:
                continue
            match = re.search(r"-\s+(\S+)\s+" + MACRO + r"\b.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              statement, re.S)
            if not match:
                fail(f"cannot read the macro statement: {statement.strip()[:120]}")
            name = match.group(1)
            bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
            if not bank:
                fail(f"macro {name} belongs to no bank")
            if match.group(4) not in ORIENTATIONS:
                fail(f"macro {name} has the unknown orientation {match.group(4)}")
            macros.append((int(bank.group(1)), name.replace("\\", ""), int(match.group(2)),
                           int(match.group(3)), match.group(4)))
    if units is None:
        fail(f"{path} gives no DEF units")
    if sorted(entry[0] for entry in macros) != list(range(BANKS)):
        fail(f"{path} holds banks {sorted(entry[0] for entry in macros)}, expected 0 to {BANKS - 1}")
    return units, sorted(macros)


def read_fetch(path):
    """Return the fetch stage rows and the bank clock rows of the fetch path report."""
    stages = []
    clocks = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    section = None
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("Fetch stage"):
            section = "stages"
            continue
        if line.startswith("Bank"):
            section = "clocks"
            continue
        if section == "stages":
            match = re.match(r"(.+?)\s{2,}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\S+ -> \S+)$", line)
            if not match:
                fail(f"cannot read the fetch stage line: {line}")
            stages.append((match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)))
        elif section == "clocks":
            match = re.match(r"(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$", line)
            if not match:
                fail(f"cannot read the bank clock line: {line}")
            clocks.append((int(match.group(1)), float(match.group(2)), float(match.group(3)),
                           float(match.group(4))))
        else:
            fail(f"line outside any section: {line}")
    if len(stages) != STAGES:
        fail(f"{path} gives {len(stages)} fetch stages, expected {STAGES}")
    if sorted(entry[0] for entry in clocks) != list(range(BANKS)):
        fail(f"{path} gives the clocks of banks {[entry[0] for entry in clocks]}")
    return stages, clocks


def diagonal_sharing(skew):
    """Return the most taps of one 7-pixel diagonal arm that share a bank, over every slot phase."""
    worst = 0
    for slot_step in (1, -1):
        for column_step in (1, -1):
            for slot in range(BANKS):
                banks = Counter((column_step * k + skew[(slot + slot_step * k) % BANKS]) % BANKS
                                for k in range(1, ARM + 1))
                worst = max(worst, max(banks.values()))
    return worst


def count_hits(path):
    """Count the withdrawn macro's name in a file, read as bytes in overlapping chunks."""
    needle = WITHDRAWN.encode("ascii")
    hits = 0
    tail = b""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        while True:
            chunk = handle.read(CHUNK)
            if not chunk:
                break
            window = tail + chunk
            hits += window.count(needle)
            tail = window[-(len(needle) - 1):]
    return hits


def searched_files(views, handoff, output):
    """Return the named views and every file under the hand-off folder but the record."""
    files = list(views)
    if handoff:
        if not os.path.isdir(handoff):
            fail(f"the hand-off folder {handoff} is missing")
        for folder, _, names in sorted(os.walk(handoff)):
            files.extend(os.path.join(folder, name) for name in sorted(names))
    record = os.path.realpath(output)
    unique = []
    seen = set()
    for path in files:
        real = os.path.realpath(path)
        if real == record or real in seen:
            continue
        seen.add(real)
        unique.append(path)
    if not unique:
        fail("no file to search for the withdrawn macro")
    return unique


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Write the rebank record of the hand-off.")
    parser.add_argument("--package", required=True, help="RTL package with BANK_SKEW")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--fetch", required=True, help="fetch path report")
    parser.add_argument("--handoff", help="hand-off folder, every file of which is searched")
    parser.add_argument("--output", required=True, help="record to write")
    parser.add_argument("views", nargs="*", help="further files to search for the withdrawn macro")
    args = parser.parse_args()

    # read the inputs
    try:
        print(f"rebank_record: reading {args.package}, {args.def_path} and {args.fetch}")
        skew = read_skew(args.package)
        units, macros = read_macros(args.def_path)
        stages, clocks = read_fetch(args.fetch)
    except (OSError, UnicodeDecodeError) as error:
        fail(str(error))

    # search the views
    searches = []
    for path in searched_files(args.views, args.handoff, args.output):
        try:
            hits = count_hits(path)
            size = os.path.getsize(path)
        except (OSError, EOFError, gzip.BadGzipFile) as error:
            fail(f"cannot search {path}: {error}")
        print(f"rebank_record: {path}: {hits} hits")
        if hits:
            fail(f"{path} names the withdrawn macro {hits} times")
        searches.append((path, size, hits))

    # derive the bank contents
    residues = [[(bank - skew[slot]) % BANKS for slot in range(BANKS)] for bank in range(BANKS)]
    sharing = diagonal_sharing(skew)
    linear_sharing = diagonal_sharing(list(range(BANKS)))
    last = WORDS_PER_SLOT * BANKS - BANKS
    example = residues[1]

    out = ["Rebank record of blr", "====================", "",
           f"Generated by scripts/rebank_record.py from {args.package}, {args.def_path} and {args.fetch}.", "",
           f"The 16-line buffer is held in eight {MACRO} macros, in place of the four",
           "2048x64 macros of the first plan, whose shape the SRAM release withdraws.",
           "The routed block holds eight macros of the new shape and no instance of the withdrawn one.", "",
           "Macro placement", "---------------", "",
           "The table gives the origin of each macro in um from the die's lower left corner and its",
           "orientation, as DEF and as OpenDB name it.", ""]
    out += table(["Bank", "Instance", "x (um)", "y (um)", "Orientation"],
                 [[str(bank), f"``{name}``", f"{x / units:.2f}", f"{y / units:.2f}",
                   f"{orient} ({ORIENTATIONS[orient]})"] for bank, name, x, y, orient in macros])

    out += ["Bank map", "--------", "",
            f"The pixel of line slot s (0 to {SLOTS - 1}) and column c is stored in bank (c + F[s mod 8]) mod 8",
            f"at address {WORDS_PER_SLOT} s + (c >> 3). The permutation F = [{', '.join(str(value) for value in skew)}]",
            f"is the ``BANK_SKEW`` table of {args.package}.", "",
            "A bank therefore holds the capacity of two lines (1,024 words) but not two whole lines.",
            f"It holds one eighth of every one of the {SLOTS} slots: in slot s, bank b holds the",
            f"{WORDS_PER_SLOT} columns c with c mod 8 = (b - F[s mod 8]) mod 8, at addresses {WORDS_PER_SLOT} s",
            f"to {WORDS_PER_SLOT} s + {WORDS_PER_SLOT - 1}. The table gives that residue for each bank and slot.",
            f"For example, bank 1 holds columns {example[0]}, {example[0] + 8}, ..., {example[0] + last} of slots 0 and 8,",
            f"and columns {example[1]}, {example[1] + 8}, ..., {example[1] + last} of slots 1 and 9.",
            "A slot has room for 512 columns, of which a line writes at most 494 (W + 14).", ""]
    out += table(["Bank"] + [f"Slots {slot}, {slot + BANKS}" for slot in range(BANKS)],
                 [[str(bank)] + [str(residue) for residue in residues[bank]] for bank in range(BANKS)])
    out += ["The map keeps the taps of a kernel on different banks, so that the scheduler can fetch",
            "them in the same cycle. Eight adjacent pixels of a line differ in c mod 8 and so lie in",
            "eight banks. Eight adjacent pixels of a column differ in s mod 8, and because F is a",
            "permutation they also lie in eight banks. On a diagonal both s and c change by one per",
            "pixel. With a linear skew (F[s] = s) the two changes cancel on an anti-diagonal, so",
            f"{linear_sharing} taps of a {ARM}-pixel anti-diagonal arm would share the centre's own bank.",
            f"With the F above, at most {sharing} taps of any {ARM}-pixel diagonal arm share a bank.", ""]

    out += ["Fetch-path slack", "----------------", "",
            "The table gives the worst slack of each fetch stage over the functional mode at the slow",
            "corner (setup) and the fast corner (hold), on the routed and extracted block.", ""]
    out += table(["Fetch stage", "Setup (ns)", "Hold (ns)", "Worst setup path"],
                 [[stage, f"{setup:+.3f}", f"{hold:+.3f}", f"``{path}``"] for stage, setup, hold, path in stages])
    out += ["Clock arrival at each bank's SRAM clock pin and at its read registers, slow corner:", ""]
    out += table(["Bank", "A_CLK (ns)", "Read registers (ns)", "Difference (ns)"],
                 [[str(bank), f"{sram:.3f}", f"{reg:.3f}", f"{diff + 0.0:+.3f}"] for bank, sram, reg, diff in clocks])

    out += ["Withdrawn macro", "---------------", "",
            "The generator searches the final netlist, DEF and GDS and every other file of the",
            "hand-off folder, byte by byte, for the name of the withdrawn 2048x64 macro. It fails on",
            "any hit and on a file that it cannot read, so the table below is the result of a passing",
            "search. This record is left out of the search and does not contain the name, so that a",
            "search of the whole hand-off folder stays clean.", ""]
    out += table(["File", "Size (bytes)", "Hits"],
                 [[f"``{path}``", f"{size:,}", str(hits)] for path, size, hits in searches])

    # write the record
    text = "\n".join(out)
    if WITHDRAWN in text:
        fail("the record would name the withdrawn macro")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"rebank_record: wrote {args.output} ({len(macros)} macros, {len(stages)} fetch stages, "
          f"{len(searches)} files searched, no hit)")


if __name__ == "__main__":
    main()
