#!/usr/bin/env python3
"""ECO cell list from a flat mapped netlist"""

import argparse
import re
import sys

# scan twins of the plain flops, as the scan stage swaps them
SCAN_MASTERS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}
CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}


def fail(message):
    print(f"eco1_cells: FAIL {message}")
    sys.exit(1)


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def bits(declaration):
    """Names of the bits of one port or wire declaration."""
    match = re.match(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", declaration.strip())
    if not match:
        return None
    kind, high, low, names = match.groups()
    result = []
    for name in names.split(","):
        name = strip_name(name)
        if high is None:
            result.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            result += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
    return kind, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
    parser.add_argument("--keep", default="", help="names that start with this take the prefix alone")
    parser.add_argument("--local", default="eco1_", help="added after the prefix to every other name")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        fail(f"{arguments.netlist} holds {len(modules)} modules, expected one flat module")
    _, _, body = modules[0]

    ports = {}
    aliases = {}
    cells = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "wire"):
            parsed = bits(statement)
            if parsed is None:
                fail(f"cannot read the declaration '{statement}'")
            kind, names = parsed
            if kind != "wire":
                for name in names:
                    ports[name] = kind
            continue
        if head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if not match:
                fail(f"cannot read '{statement}'")
            aliases[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = re.match(r"(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            fail(f"cannot read the statement '{statement}'")
        master, name, connections = match.groups()
        pins = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            if net.strip():
                pins.append((pin, strip_name(net)))
        cells.append((strip_name(name), master, pins))

    # resolve assignments to one name per net, ports first
    def resolve(net, seen=()):
        if net in CONSTANTS:
            return "const", CONSTANTS[net]
        if net in ports and ports[net] == "input":
            return "port", net
        if net in aliases and net not in seen:
            return resolve(aliases[net], seen + (net,))
        if net in ports:
            return "port", net
        return "net", net

    # an output port that is an alias of an internal net names that net
    output_of = {}
    for port, kind in ports.items():
        if kind == "output" and port in aliases:
            target = resolve(aliases[port])
            if target[0] == "net":
                output_of[target[1]] = port
            elif target[0] == "const":
                fail(f"output {port} is a constant {target[1]}")

    def new_name(name):
        if arguments.keep and name.startswith(arguments.keep):
            return arguments.prefix + name
        return arguments.prefix + arguments.local + name

    lines = ["# ECO cells, written by scripts/eco1_cells.py from " + arguments.netlist, "set eco_ports {"]
    for port in sorted(ports):
        lines.append(f"  {{{port}}} {ports[port]}")
    lines.append("}")
    lines.append("set eco_cells {")
    flops = 0
    for name, master, pins in cells:
        if master in SCAN_MASTERS:
            master = SCAN_MASTERS[master]
            flops += 1
        entries = []
        for pin, net in pins:
            kind, value = resolve(net)
            if kind == "net" and value in output_of:
                kind, value = "port", output_of[value]
            if kind == "net":
                value = new_name(value)
            entries.append(f"{pin} {{{kind} {{{value}}}}}")
        lines.append(f"  {{{{{new_name(name)}}} {master} {{{' '.join(entries)}}}}}")
    lines.append("}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco1_cells: {len(cells)} cells, {flops} flops, {len(ports)} port bits written to {arguments.output}")


if __name__ == "__main__":
    main()
