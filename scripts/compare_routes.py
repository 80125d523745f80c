#!/usr/bin/env python3
"""Routes of a later layout against its start"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    special = []
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("NETS "):
                    section = "nets"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                if section == "special":
                    special = "".join(text)
                else:
                    for statement in "".join(text).split(";"):
                        statement = statement.strip()
                        if not statement.startswith("-"):
                            continue
                        name = statement.split()[1]
                        routed = ""
                        if "+ ROUTED" in statement:
                            routed = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
                        parts = frozenset(" ".join(part.split()) for part in re.split(r"\bNEW\b", routed) if part.strip())
                        nets[name] = parts
                text = []
                section = None
                continue
            text.append(line)
    if not nets:
        print(f"compare_routes: FAIL no NETS section read from {path}")
        sys.exit(1)
    return nets, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("later")
    parser.add_argument("report")
    parser.add_argument("--allow", nargs="*", default=[])
    parser.add_argument("--added-prefix", default="")
    parser.add_argument("--max-rerouted", type=int, default=0)
    args = parser.parse_args()
    start, start_special = read_nets(args.start)
    later, later_special = read_nets(args.later)
    rerouted = sorted(name for name in start if name in later and start[name] != later[name])
    removed = sorted(name for name in start if name not in later)
    added = sorted(name for name in later if name not in start)
    stray = [name for name in added if args.added_prefix and not name.startswith(args.added_prefix)]
    unrouted_start = sum(1 for parts in start.values() if not parts)
    allowed = [name for name in rerouted if name in args.allow]
    unnamed = [name for name in rerouted if name not in args.allow]
    failing = (unnamed if len(unnamed) > args.max_rerouted else []) + removed + stray
    with open(args.report, "w") as out:
        out.write(f"Routes of {args.later} against {args.start}, written by scripts/compare_routes.py\n\n")
        out.write(f"start nets: {len(start)} ({unrouted_start} without wires)\n")
        out.write(f"later nets: {len(later)}\n")
        out.write(f"nets rerouted: {len(rerouted)} ({len(allowed)} allowed by name, "
                  f"up to {args.max_rerouted} others allowed)\n")
        out.write(f"nets removed: {len(removed)}\n")
        out.write(f"nets added: {len(added)}{' (' + str(len(stray)) + ' without the prefix ' + args.added_prefix + ')' if args.added_prefix else ''}\n")
        out.write(f"supply wiring: {'unchanged' if start_special == later_special else 'changed'}\n")
        for name in rerouted:
            gone = len(start[name] - later[name])
            new = len(later[name] - start[name])
            out.write(f"rerouted {name}: {gone} statements gone, {new} new{' (allowed)' if name in allowed else ''}\n")
        for name in removed:
            out.write(f"removed {name}\n")
        for name in stray:
            out.write(f"added without the prefix: {name}\n")
    verdict = "FAIL" if failing else "PASS"
    print(f"compare_routes: {verdict} {len(rerouted)} nets rerouted ({len(allowed)} allowed by name, "
          f"up to {args.max_rerouted} others), {len(removed)} removed, "
          f"{len(added)} added, supply wiring {'unchanged' if start_special == later_special else 'changed'}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
