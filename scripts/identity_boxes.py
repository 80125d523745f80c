#!/usr/bin/env python3
# Bank boxes for the block proof

import argparse
import json
import os
import re
import shutil
import sys

BANK = "rtl/blr_bank.sv"


def say(message):
    print(f"identity boxes: {message}", flush=True)


def bank_header(copy):
    path = os.path.join(copy, BANK)
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"identity boxes: cannot read {path}: {error}")
    start = re.search(r"^module blr_bank\b", text, re.MULTILINE)
    if not start or ");" not in text[start.start():]:
        raise SystemExit(f"identity boxes: no blr_bank header in {path}")
    return text[start.start():].split(");", 1)[0] + ");"


def main():
    parser = argparse.ArgumentParser(description="Copy RTL with every bank taken as a black box.")
    parser.add_argument("copies", nargs="+", help="copies with design.json and rtl/, each boxed into COPY_boxed")
    arguments = parser.parse_args()

    # The banks are compared at their ports, so every copy must declare the same ports.
    headers = {copy: bank_header(copy) for copy in arguments.copies}
    normal = {copy: re.sub(r"\s+", " ", header) for copy, header in headers.items()}
    first = arguments.copies[0]
    for copy in arguments.copies[1:]:
        if normal[copy] != normal[first]:
            say(f"the ports or parameters of blr_bank differ between {first} and {copy}")
            say("FAIL")
            return 1
    say(f"blr_bank has the same ports and parameters in {len(arguments.copies)} copies")

    # write each copy with a box in place of the bank
    for copy in arguments.copies:
        boxed = copy.rstrip("/") + "_boxed"
        shutil.rmtree(boxed, ignore_errors=True)
        shutil.copytree(os.path.join(copy, "rtl"), os.path.join(boxed, "rtl"))
        shutil.copy(os.path.join(copy, "design.json"), boxed)
        with open(os.path.join(boxed, "design.json")) as handle:
            if BANK not in json.load(handle)["files"]:
                say(f"{copy}/design.json does not list {BANK}")
                say("FAIL")
                return 1
        with open(os.path.join(boxed, BANK), "w") as handle:
            handle.write("// Line buffer bank, a black box for the block proof\n(* blackbox *)\n")
            handle.write(headers[copy] + "\n\nendmodule\n")
        say(f"{boxed}: the banks are black boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
