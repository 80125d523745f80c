#!/usr/bin/env python3
"""Path groups"""
import argparse
import collections
import re
import sys

# group a register bus or array under one name
def group_name(pin):
    name = re.sub(r"\$_[A-Z0-9_]+_", "", pin)
    name = name.replace("\\", "")
    name = re.sub(r"\[\d+\]", "[*]", name)
    return re.sub(r"/[A-Z_0-9]+(\[\*\])?$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Group the endpoints of a sign-off timing table by start and end register.")
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("--below", type=float, default=0.4, help="list endpoints with less slack than this, ns")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    args = parser.parse_args()

    kind = "max" if args.check == "setup" else "min"
    checks = {"setup", "output setup"} if args.check == "setup" else {"hold", "output hold"}
    groups = collections.defaultdict(list)
    read = 0
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"path_groups: line {number} of {args.table} has {len(fields)} fields, 7 expected")
            read += 1
            if fields[1] != kind or fields[2] not in checks:
                continue
            slack = float(fields[4])
            if slack < args.below:
                groups[(group_name(fields[6]), group_name(fields[5]))].append(slack)
    if read == 0:
        sys.exit(f"path_groups: no slack line in {args.table}")

    print(f"{'worst ns':>9} {'best ns':>8} {'ends':>5}  start -> end")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        print(f"{min(slacks):9.3f} {max(slacks):8.3f} {len(slacks):5d}  {start} -> {end}")
    print(f"path_groups: {sum(len(v) for v in groups.values())} {args.check} endpoints below {args.below} ns in {len(groups)} groups")


if __name__ == "__main__":
    main()
