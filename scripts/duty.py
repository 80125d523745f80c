#!/usr/bin/env python3
# Load and enable duty of the workload run

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_split import UNITS, UNIT_PATTERNS  # noqa: E402

READ_ENERGY_PJ = 92.0


class DutyError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# read modules, their instances and the registers of their always_ff blocks
def read_rtl(folder):
    sources = {}
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sv"):
            sources[name] = strip_comments(open(os.path.join(folder, name)).read())
    bodies = {}
    for text in sources.values():
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[match.group(1)] = match.group(2)
    if not bodies:
        raise DutyError(f"no module in {folder}")

    modules = {}
    for name, body in bodies.items():
        instances = {}
        pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\("
        for match in re.finditer(pattern, body):
            if match.group(1) in bodies:
                instances[match.group(2)] = match.group(1)
        gate_outputs = {}
        for match in re.finditer(r"\bblr_clock_gate\s+(\w+)\s*\((.*?)\)\s*;", body, flags=re.S):
            output = re.search(r"\.gated_clk\s*\(\s*([^)]*?)\s*\)", match.group(2))
            if output:
                gate_outputs[output.group(1).replace(" ", "")] = match.group(1)
        registers = {}
        clock = r"posedge\s+(\w+(?:\s*\[[^\]]*\])?)"
        for match in re.finditer(r"\balways_ff\s*@\s*\(\s*" + clock + r"[^)]*\)", body):
            block = always_block(body, match.end())
            for line in block.splitlines():
                target = re.match(r"\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", line)
                if target:
                    registers[target.group(1)] = match.group(1)
        modules[name] = {"instances": instances, "registers": registers, "gate_outputs": gate_outputs}
    return modules


def always_block(body, start):
    rest = body[start:]
    head = re.match(r"\s*begin\b", rest)
    if not head:
        return rest[:rest.index(";") + 1]
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", rest):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return rest[:word.end()]
    raise DutyError("an always_ff block has no matching end")


# read the scope tree of the dump
def read_header(stream):
    root = {"children": {}, "vars": defaultdict(list)}
    stack = [root]
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            node = stack[-1]["children"].setdefault(words[2], {"children": {}, "vars": defaultdict(list)})
            stack.append(node)
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            stack[-1]["vars"][name.split("[")[0]].append((code, width))
        elif words[0] == "$enddefinitions":
            return root
    raise DutyError("the dump has no $enddefinitions")


def find_scope(root, path):
    node = root
    for name in path.split("."):
        if name not in node["children"]:
            raise DutyError(f"scope {path} is not in the dump")
        node = node["children"][name]
    return node


# walk the instance tree and collect registers and clock gates
def collect(modules, node, module, path, registers, gates, missing):
    definition = modules[module]
    found = set()
    walk(modules, node, module, path, [(node, path)], registers, gates, missing, found)
    missing += [f"{path}.{name}" for name in definition["registers"] if name not in found]
    if module == "blr_clock_gate":
        gates.append({"path": path, "enable": node["vars"]["enable"][0][0],
                      "clock": node["vars"]["clk"][0][0], "output": node["vars"]["gated_clk"][0][0]})


# A register declared in a generate block is a copy of its own in each of the block's scopes.
def walk(modules, node, module, path, chain, registers, gates, missing, found):
    definition = modules[module]
    for register, clock in definition["registers"].items():
        variables = node["vars"].get(register)
        if not variables:
            continue
        found.add(register)
        source = resolve_clock(clock, chain, definition)
        if source is None:
            raise DutyError(f"register {path}.{register}: cannot find its clock {clock}")
        registers.append({"path": f"{path}.{register}", "codes": [code for code, _ in variables],
                          "bits": sum(width for _, width in variables), "clock": source})
    for name, child in node["children"].items():
        if name in definition["instances"]:
            collect(modules, child, definition["instances"][name], f"{path}.{name}", registers, gates, missing)
        else:
            walk(modules, child, module, f"{path}.{name}", chain + [(child, f"{path}.{name}")],
                 registers, gates, missing, found)


# Find a clock by its signal, or by the gate that drives it where it is one bit of a vector.
def resolve_clock(clock, chain, definition):
    name = clock.split("[")[0].strip()
    if "[" not in clock:
        for node, _ in reversed(chain):
            variables = node["vars"].get(name)
            if variables and variables[0][1] == 1:
                return ("code", variables[0][0])
    instance = definition["gate_outputs"].get(clock.replace(" ", ""))
    if instance:
        for node, path in reversed(chain):
            if instance in node["children"]:
                return ("gate", f"{path}.{instance}")
    return None


def main():
    parser = argparse.ArgumentParser(prog="duty.py")
    parser.add_argument("--rtl", required=True, help="folder of the RTL that was simulated")
    parser.add_argument("--scope", default="blr_tb.dut")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--tsv", help="also write the register table as TSV")
    parser.add_argument("vcd")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        modules = read_rtl(args.rtl)
        print(f"duty: {len(modules)} modules in {args.rtl}")
        stream = open(args.vcd)
        root = read_header(stream)
        top = find_scope(root, args.scope)
        registers, gates, missing = [], [], []
        collect(modules, top, "blr", "", registers, gates, missing)
        if missing:
            raise DutyError(f"{len(missing)} registers are not in the dump: {', '.join(missing[:5])}")
        clocks = {name: top["vars"][name][0][0] for name in ("clk", "reg_clk") if top["vars"].get(name)}
        if len(clocks) != 2:
            raise DutyError("clk or reg_clk is not in the top scope of the dump")
        print(f"duty: {len(registers)} registers and {len(gates)} clock gates in the dump")

        # name the clock of each register
        gate_of = {gate["output"]: gate["path"].lstrip(".") for gate in gates}
        for register in registers:
            register["path"] = register["path"].lstrip(".")
            kind, source = register["clock"]
            if kind == "gate":
                register["domain"] = source.lstrip(".")
            elif source == clocks["clk"]:
                register["domain"] = "clk"
            elif source == clocks["reg_clk"]:
                register["domain"] = "reg_clk"
            elif source in gate_of:
                register["domain"] = gate_of[source]
            else:
                raise DutyError(f"register {register['path']}: its clock is neither a clock port nor a gate output")
        for gate in gates:
            gate["path"] = gate["path"].lstrip(".")
            domains = {clocks["clk"]: "clk", clocks["reg_clk"]: "reg_clk"}
            if gate["clock"] not in domains:
                raise DutyError(f"clock gate {gate['path']}: its clock is not a clock port")
            gate["domain"] = domains[gate["clock"]]

        # find the SRAM ports of each bank
        banks = []
        for name, node in top["children"].items():
            bank = node["children"].get("u_bank", {}).get("children", {}).get("u_sram")
            if name.startswith("g_bank") and bank:
                banks.append({"name": name, "enable": bank["vars"]["enable"][0][0],
                              "write": bank["vars"]["write"][0][0], "addr": bank["vars"]["addr"][0][0]})
        if len(banks) != 8:
            raise DutyError(f"found {len(banks)} SRAM wrappers in the dump, expected 8")

        # replay the dump
        watched = defaultdict(list)
        for index, register in enumerate(registers):
            for code in register["codes"]:
                watched[code].append(index)
        sampled = {gate["enable"] for gate in gates}
        for bank in banks:
            sampled |= {bank["enable"], bank["write"], bank["addr"]}
        values = {code: "x" for code in sampled}
        before = dict(values)
        changes = [0] * len(registers)
        last = [-1] * len(registers)
        edges = {"clk": 0, "reg_clk": 0}
        high = defaultdict(int)
        for bank in banks:
            bank.update(reads=0, writes=0, repeats=0, unwritten=0, held=None, written=set())
        clk, reg_clk = clocks["clk"], clocks["reg_clk"]
        time = 0
        rise = False
        reg_rise = False
        print(f"duty: replaying {args.vcd}")

        # The enables are sampled as they stood before the edge, which the gate's latch holds.
        def sample_gates(domain):
            for gate in gates:
                if gate["domain"] == domain and before[gate["enable"]] == "1":
                    high[gate["path"]] += 1

        def sample():
            sample_gates("clk")
            for bank in banks:
                if before[bank["enable"]] != "1":
                    continue
                address = before[bank["addr"]]
                if before[bank["write"]] == "1":
                    bank["writes"] += 1
                    bank["written"].add(address)
                    continue
                bank["reads"] += 1
                if bank["held"] == address and address not in bank["written"]:
                    bank["repeats"] += 1
                    if not bank["written"]:
                        bank["unwritten"] += 1
                bank["held"] = address
                bank["written"] = set()

        for line in stream:
            first = line[0]
            if first == "#":
                if rise:
                    sample()
                    rise = False
                if reg_rise:
                    sample_gates("reg_clk")
                    reg_rise = False
                time = int(line[1:])
                before.update(values)
                continue
            if first in "01xz":
                value, code = first, line[1:].rstrip()
            elif first == "b":
                value, code = line[1:].split()
            else:
                continue
            if code == clk:
                if value == "1" and time > 0:
                    edges["clk"] += 1
                    rise = True
            elif code == reg_clk and value == "1" and time > 0:
                edges["reg_clk"] += 1
                reg_rise = True
            if code in values:
                values[code] = value
            if time > 0 and code in watched:
                for index in watched[code]:
                    if last[index] != time:
                        last[index] = time
                        changes[index] += 1
        if rise:
            sample()
        if reg_rise:
            sample_gates("reg_clk")
        if edges["clk"] == 0:
            raise DutyError("the dump holds no rising edge of clk")
        print(f"duty: {edges['clk']} clk and {edges['reg_clk']} reg_clk cycles, ending at {time / 1e3:.1f} ns")
    except (DutyError, OSError) as error:
        print(f"duty: {error}")
        print("duty: FAIL")
        return 1

    write_report(args, registers, gates, banks, changes, edges, high, time)
    print(f"duty: report in {args.report}")
    print("duty: PASS")
    return 0


def group_name(path):
    for unit, pattern in UNIT_PATTERNS:
        match = pattern.match(path + ".")
        if match:
            return unit, re.sub(r"\[\d+\]", "", (path + ".")[match.end():].rstrip("."))
    return "other", re.sub(r"\[\d+\]", "", path)


def write_report(args, registers, gates, banks, changes, edges, high, end_ps):
    gate_domain = {gate["path"]: gate["domain"] for gate in gates}
    groups = {}
    for index, register in enumerate(registers):
        unit, name = group_name(register["path"])
        domain = register["domain"]
        clock = domain if domain in ("clk", "reg_clk") else re.sub(r"\[\d+\]", "", domain)
        key = (unit, name, clock)
        entry = groups.setdefault(key, {"bits": 0, "changes": 0, "cycles": 0, "copies": 0})
        entry["bits"] += register["bits"]
        entry["changes"] += changes[index]
        entry["cycles"] += edges[gate_domain.get(domain, domain)]
        entry["copies"] += 1
    order = {name: index for index, (name, _) in enumerate(UNITS)}
    keys = sorted(groups, key=lambda key: (order.get(key[0], len(order)), key[2] != "clk", key[1]))

    lines = [f"Load and enable duty of the workload run, RTL at commit {args.commit}",
             f"{edges['clk']} clk cycles, {edges['reg_clk']} reg_clk cycles, {end_ps / 1e3:.1f} ns", ""]

    # clock gates
    lines.append(f"{'clock gate':<42} {'enable':>7} {'bits':>6} {'load':>7}")
    for gate in sorted(gates, key=lambda gate: gate["path"]):
        cycles = edges[gate["domain"]]
        behind = [index for index, register in enumerate(registers) if register["domain"] == gate["path"]]
        bits = sum(registers[index]["bits"] for index in behind)
        load = max((changes[index] / cycles for index in behind), default=0.0)
        lines.append(f"{gate['path']:<42} {high[gate['path']] / cycles:7.3f} {bits:6d} {load:7.3f}")
    lines.append("")

    # SRAM accesses
    reads = sum(bank["reads"] for bank in banks)
    writes = sum(bank["writes"] for bank in banks)
    repeats = sum(bank["repeats"] for bank in banks)
    unwritten = sum(bank["unwritten"] for bank in banks)
    lines.append(f"{'SRAM':<12} {'reads':>8} {'writes':>8} {'repeats':>8} {'no write':>9}")
    for bank in sorted(banks, key=lambda bank: bank["name"]):
        lines.append(f"{bank['name']:<12} {bank['reads']:8d} {bank['writes']:8d} {bank['repeats']:8d}"
                     f" {bank['unwritten']:9d}")
    lines.append(f"{'total':<12} {reads:8d} {writes:8d} {repeats:8d} {unwritten:9d}")
    for count, rule in ((repeats, "no write to that word since"), (unwritten, "no write to the bank since")):
        saving = count * READ_ENERGY_PJ / (end_ps / 1e3)
        lines.append(f"Reads of the word in the bank's read register, {rule}: "
                     f"{saving:.2f} mW at {READ_ENERGY_PJ:.0f} pJ a read.")
    lines.append("")

    # registers
    lines.append(f"{'unit':<22} {'register':<34} {'clock':<28} {'bits':>6} {'load':>7}")
    for key in keys:
        unit, name, clock = key
        entry = groups[key]
        duty = entry["changes"] / entry["cycles"] if entry["cycles"] else 0.0
        lines.append(f"{unit:<22} {name:<34} {clock:<28} {entry['bits']:6d} {duty:7.3f}")
    lines.append("")

    # free-running bits by unit
    lines.append(f"{'unit':<22} {'free bits':>9} {'below 0.5':>10} {'their load':>11}")
    for unit in [name for name, _ in UNITS] + ["other"]:
        free = [groups[key] for key in keys if key[0] == unit and key[2] in ("clk", "reg_clk")]
        low = [entry for entry in free if entry["changes"] < 0.5 * entry["cycles"]]
        bits = sum(entry["bits"] for entry in low)
        load = sum(entry["bits"] * entry["changes"] / entry["cycles"] for entry in low) / bits if bits else 0.0
        if free:
            lines.append(f"{unit:<22} {sum(entry['bits'] for entry in free):9d} {bits:10d} {load:11.3f}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Gate rows give the cycles with the enable high in place of the changes.
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("kind\tunit\tname\tclock\tbits\tchanges\tcycles\n")
            for key in keys:
                entry = groups[key]
                fields = ["register", *key, entry["bits"], entry["changes"], entry["cycles"]]
                out.write("\t".join(str(field) for field in fields) + "\n")
            for gate in sorted(gates, key=lambda gate: gate["path"]):
                unit, _ = group_name(gate["path"])
                fields = ["gate", unit, gate["path"], gate["domain"], 0, high[gate["path"]], edges[gate["domain"]]]
                out.write("\t".join(str(field) for field in fields) + "\n")


if __name__ == "__main__":
    sys.exit(main())
