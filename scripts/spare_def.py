#!/usr/bin/env python3
"""Spare cells and macros of a layout"""

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: spare_def.py LAYOUT.def SPARES.def")
        sys.exit(2)
    text = open(sys.argv[1]).read()

    # keep the header, the macros and the spare cells
    head, sep, rest = text.partition("\nCOMPONENTS ")
    components, sep2, after = rest.partition("\nEND COMPONENTS")
    if not sep or not sep2:
        print(f"spare_def: FAIL no COMPONENTS section in {sys.argv[1]}")
        sys.exit(1)
    kept = [line for line in components.split("\n")[1:]
            if line.strip().startswith("- ") and (line.split()[1].startswith("spare_") or " RM_IHPSG13" in line)]
    spares = sum(1 for line in kept if line.split()[1].startswith("spare_"))
    if spares == 0:
        print(f"spare_def: FAIL no spare cell in {sys.argv[1]}")
        sys.exit(1)

    # keep the pins, drop every net
    pins = after.split("\nSPECIALNETS")[0].split("\nNETS ")[0]
    with open(sys.argv[2], "w") as out:
        out.write(head + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS" + pins)
        out.write("\nNETS 0 ;\nEND NETS\nEND DESIGN\n")
    print(f"spare_def: {spares} spare cells and {len(kept) - spares} macros written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
