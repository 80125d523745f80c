#!/usr/bin/env python3
# Reset domains of the flops

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Synchronizer instances whose first stage may load from a flop of another reset. The first stage
# is every flop of the instance that loads from outside it.
SYNCHRONIZERS = {
    "u_rst_sync": "reset synchronizer of rst_n on clk, whose first stage loads a constant",
    "u_reg_rst_sync": "reset synchronizer of reg_rst_n on reg_clk, whose first stage loads a constant",
    "u_clk_rst_to_reg": "reset synchronizer of rst_n on reg_clk, whose first stage loads a constant",
    "u_reg_rst_to_clk": "reset synchronizer of reg_rst_n on clk, whose first stage loads a constant",
    "u_reg_front.u_ack_sync": "acknowledge level from the clk domain, taken into reg_clk by two flops",
    "u_reg_front.u_link_sync": "clk-side reset taken into reg_clk by two flops and used as a synchronous clear",
    "u_regs.u_req_sync": "request level from the reg_clk domain, taken into clk by two flops",
    "u_regs.u_link_sync": "reg_clk-side reset taken into clk by two flops and used as a synchronous clear",
}

# flop cells: their asynchronous controls and the inputs that load them
FLOPS = {
    "$dff": ([], ["D"]),
    "$dffe": ([], ["D", "EN"]),
    "$sdff": ([], ["D", "SRST"]),
    "$sdffe": ([], ["D", "EN", "SRST"]),
    "$sdffce": ([], ["D", "EN", "SRST"]),
    "$adff": (["ARST"], ["D"]),
    "$adffe": (["ARST"], ["D", "EN"]),
    "$aldff": (["ALOAD"], ["D"]),
    "$aldffe": (["ALOAD"], ["D", "EN"]),
    "$dffsr": (["SET", "CLR"], ["D"]),
    "$dffsre": (["SET", "CLR"], ["D", "EN"]),
}
PER_BIT_CONTROLS = {"SET", "CLR"}
UNSUPPORTED = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2",
               "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}

# cells whose output bit i depends on input bit i alone
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$_BUF_", "$_NOT_"}

# Yosys steps after reading
YOSYS_STEPS = """hierarchy -check -top {top}
proc
flatten
select -assert-count 1 {top}/test_mode
delete -port {top}/test_mode
connect -set test_mode 1'b0
opt_expr
opt_clean
memory_collect
memory_map
opt_clean
write_json {json}
"""


class CheckError(Exception):
    pass


def say(message):
    print(f"check_reset_domains: {message}", flush=True)


# elaborate and flatten the RTL with test_mode at 0, and write the netlist as JSON
def elaborate(design_file, replacements, kit, work):
    try:
        with open(design_file) as handle:
            design = json.load(handle)
        top = design["top"]
        files = list(design["files"])
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the top and files of {design_file}: {error}")
    base = os.path.dirname(os.path.abspath(design_file))
    for original, replacement in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not a file of {design_file}")
        files[files.index(original)] = os.path.abspath(replacement)
        say(f"reading {replacement} in place of {original}")
    sources = [path if os.path.isabs(path) else os.path.join(base, path) for path in files]
    libraries = [os.path.join(kit, "lib", name) for name in
                 ("sg13g2_stdcell_slow_1p08V_125C.lib", "RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib")]
    for path in sources + libraries:
        if not os.path.isfile(path):
            raise CheckError(f"missing input {path}")

    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{top}_reset_domains.json")
    script = os.path.join(work, "reset_domains.ys")
    log = os.path.join(work, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)
    lines = [f"read_liberty -lib {path}" for path in libraries]
    # The RTL names some nets before their declaration, which slang refuses by default.
    lines.append(f"read_slang --allow-use-before-declare --top {top} " + " ".join(sources))
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n" + YOSYS_STEPS.format(top=top, json=netlist))
    say(f"elaborating {len(sources)} files of {top} with test_mode at 0, log in {log}")
    try:
        status = subprocess.run(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT, timeout=600).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"yosys did not run to its end: {error}")
    if status != 0 or not os.path.isfile(netlist):
        tail = ""
        if os.path.isfile(log):
            with open(log) as handle:
                tail = "".join(handle.readlines()[-15:])
        raise CheckError(f"yosys failed with status {status}\n{tail}")
    try:
        with open(netlist) as handle:
            return top, json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {netlist}: {error}")


def field(record, key, where):
    if key not in record:
        raise CheckError(f"the netlist lacks '{key}' in {where}")
    return record[key]


class Netlist:
    def __init__(self, top, data):
        modules = field(data, "modules", "the file")
        if top not in modules:
            raise CheckError(f"the netlist has no module {top}")
        module = modules[top]
        self.cells = field(module, "cells", top)
        ports = field(module, "ports", top)
        netnames = field(module, "netnames", top)
        self.netnames = netnames
        if not self.cells or not ports:
            raise CheckError(f"module {top} has no cells or no ports")

        # name every bit, preferring the signal that a flop cell was made for
        self.names = {}
        for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            bits = field(net, "bits", f"net {name}")
            offset = net.get("offset", 0)
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = (name, offset + index, len(bits))

        # drivers of every bit: a cell output or a port
        self.drivers = {}
        for name, port in ports.items():
            if field(port, "direction", f"port {name}") == "input":
                for bit in field(port, "bits", f"port {name}"):
                    self.drivers[bit] = ("port", name)
        self.flops = {}
        for name, cell in self.cells.items():
            kind = field(cell, "type", f"cell {name}")
            if kind in UNSUPPORTED:
                raise CheckError(f"cell {name} is a {kind}, which this check does not trace")
            connections = field(cell, "connections", f"cell {name}")
            directions = field(cell, "port_directions", f"cell {name}")
            if kind in FLOPS:
                for pin in ("Q", "CLK") + tuple(FLOPS[kind][0]) + tuple(FLOPS[kind][1]):
                    field(connections, pin, f"flop {name}")
                if kind.startswith("$aldff") and any(isinstance(bit, int) for bit in connections.get("AD", [])):
                    raise CheckError(f"flop {name} loads a signal, not a constant, asynchronously")
                self.flops[name] = cell
            for pin, bits in connections.items():
                if field(directions, pin, f"cell {name}") == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = ("cell", name, pin, index)
        self.cones = {}

    # the signal and bit of a flop, by the signal that its cell was made for where there is one
    def flop_bit(self, cell_name, index):
        bit = self.flops[cell_name]["connections"]["Q"][index]
        if cell_name.startswith("$driver$"):
            signal = self.netnames.get(cell_name[len("$driver$"):])
            if signal is not None and bit in signal["bits"]:
                return (cell_name[len("$driver$"):], signal.get("offset", 0) + signal["bits"].index(bit),
                        len(signal["bits"]))
        return self.names.get(bit, (cell_name, index, len(self.flops[cell_name]["connections"]["Q"])))

    def flop_name(self, cell_name, index):
        name, position, width = self.flop_bit(cell_name, index)
        return f"{name}[{position}]" if width > 1 else name

    # the input bits of a combinational cell on which its output bit depends
    def cell_inputs(self, cell_name, pin, index):
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        inputs = [p for p in connections if directions[p] == "input"]
        if kind in BITWISE:
            found = []
            for p in inputs:
                bits = connections[p]
                if index < len(bits):
                    found.append(bits[index])
                elif bits and cell["parameters"].get(f"{p}_SIGNED", "0").strip("0"):
                    found.append(bits[-1])
            return found
        if kind in ("$mux", "$_MUX_"):
            return [connections["A"][index], connections["B"][index]] + connections["S"]
        if kind == "$pmux":
            width = len(connections["A"])
            return [connections["A"][index]] + connections["B"][index::width] + connections["S"]
        return [bit for p in inputs for bit in connections[p]]

    # every source of a bit through combinational cells: flop bits, ports and blackbox outputs
    def sources(self, start):
        if start in self.cones:
            return self.cones[start]
        stack = [(start, False)]
        visiting = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.cones:
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                self.cones[bit] = frozenset()
                continue
            if driver[0] == "port":
                self.cones[bit] = frozenset([("port", driver[1], bit)])
                continue
            cell_name, pin, index = driver[1:]
            kind = self.cells[cell_name]["type"]
            if kind in FLOPS:
                self.cones[bit] = frozenset([("flop", cell_name, index)])
                continue
            if kind.startswith("$"):
                inputs = [b for b in self.cell_inputs(cell_name, pin, index) if isinstance(b, int)]
            else:
                self.cones[bit] = frozenset([("blackbox", f"{cell_name}.{pin}", index)])
                continue
            if not expanded:
                if bit in visiting:
                    raise CheckError(f"combinational loop through cell {cell_name}")
                visiting.add(bit)
                stack.append((bit, True))
                stack.extend((b, False) for b in inputs if b not in self.cones)
                continue
            union = set()
            for b in inputs:
                union |= self.cones[b]
            self.cones[bit] = frozenset(union)
            visiting.discard(bit)
        return self.cones[start]

    # the asynchronous control bits of a flop bit, active level aside
    def async_controls(self, cell_name, index):
        cell = self.flops[cell_name]
        bits = []
        for pin in FLOPS[cell["type"]][0]:
            connection = cell["connections"][pin]
            bits.append(connection[index] if pin in PER_BIT_CONTROLS else connection[0])
        return [bit for bit in bits if isinstance(bit, int)]

    def load_inputs(self, cell_name, index):
        cell = self.flops[cell_name]
        bits = []
        for pin in FLOPS[cell["type"]][1]:
            connection = cell["connections"][pin]
            bits.append(connection[index] if pin == "D" else connection[0])
        return [bit for bit in bits if isinstance(bit, int)]


def source_name(netlist, source):
    kind, name, index = source
    if kind == "flop":
        return netlist.flop_name(name, index)
    if kind == "port":
        port, position, width = netlist.names.get(index, (name, 0, 1))
        return f"{port}[{position}]" if width > 1 else port
    return f"{name}[{index}]"


# the reset sources of a flop bit: the roots of its asynchronous controls, and those of every root
# flop's own reset, since clearing a reset synchronizer asserts its output at once
def reset_closure(netlist, flop, memo, active=()):
    if flop in memo:
        return memo[flop]
    if flop in active:
        raise CheckError(f"the reset of {source_name(netlist, ('flop',) + flop)} depends on itself")
    roots = set()
    for bit in netlist.async_controls(*flop):
        roots |= netlist.sources(bit)
    closure = set(source_name(netlist, root) for root in roots)
    for root in roots:
        if root[0] == "flop" and netlist.async_controls(root[1], root[2]):
            closure |= reset_closure(netlist, (root[1], root[2]), memo, active + (flop,))
    memo[flop] = frozenset(closure)
    return memo[flop]


def check(netlist):
    memo = {}
    destinations = []
    left_out = 0
    for cell_name in sorted(netlist.flops):
        for index in range(len(netlist.flops[cell_name]["connections"]["Q"])):
            if netlist.async_controls(cell_name, index):
                destinations.append((cell_name, index))
            else:
                left_out += 1
    if not destinations:
        raise CheckError("the netlist has no flop with an asynchronous reset")
    say(f"{len(destinations) + left_out} flops, {len(destinations)} with an asynchronous reset checked as "
        f"destinations, {left_out} without one left out as destinations")

    domains = {}
    for flop in destinations:
        domains.setdefault(reset_closure(netlist, flop, memo), []).append(flop)
    say(f"{len(domains)} reset domains by their sources:")
    for closure, flops in sorted(domains.items(), key=lambda item: -len(item[1])):
        say(f"  {len(flops):6d} flops reset by {', '.join(sorted(closure)) or 'no source found'}")

    pairs = 0
    crossing = 0
    exempt = {instance: {} for instance in SYNCHRONIZERS}
    failures = {}
    failed = 0
    for flop in destinations:
        own = reset_closure(netlist, flop, memo)
        signal, position, width = netlist.flop_bit(*flop)
        loads = set()
        for bit in netlist.load_inputs(*flop):
            loads |= netlist.sources(bit)
        for source in sorted(loads):
            if source[0] != "flop" or not netlist.async_controls(source[1], source[2]):
                continue
            pairs += 1
            foreign = reset_closure(netlist, (source[1], source[2]), memo) - own
            if not foreign:
                continue
            crossing += 1
            source_label = netlist.flop_name(source[1], source[2])
            instance = next((i for i in SYNCHRONIZERS if signal.startswith(i + ".")), None)
            if instance is not None and not source_label.startswith(instance + "."):
                exempt[instance].setdefault((signal, width, source_label), []).append(position)
                continue
            failed += 1
            failures.setdefault((signal, width, source_label, tuple(sorted(foreign))), []).append(position)

    say(f"{pairs} pairs of a flop with an asynchronous reset and a flop with one in the fan-in of its data or "
        f"enable, {crossing} of them across reset domains: {crossing - failed} exempt, {failed} failing")
    present = set(netlist.flop_name(*flop) for flop in destinations)
    for instance, groups in exempt.items():
        count = sum(len(positions) for positions in groups.values())
        say(f"{count:6d} pairs exempt at {instance}: {SYNCHRONIZERS[instance]}")
        if not any(name.startswith(instance + ".") for name in present):
            say(f"note: the listed synchronizer {instance} is not in the netlist, so it exempts nothing")
        for (signal, width, source_label), positions in sorted(groups.items()):
            say(f"  {bits_label(signal, width, positions)} from {source_label}")
    for (signal, width, source_label, foreign), positions in sorted(failures.items()):
        say(f"FAIL {bits_label(signal, width, positions)} loads from {source_label}, "
            f"which {' and '.join(foreign)} reset and it does not")
    return failed


# a signal's bits as ranges, most significant first
def bits_label(signal, width, positions):
    if width <= 1:
        return signal
    ranges = []
    for position in sorted(set(positions), reverse=True):
        if ranges and ranges[-1][1] == position + 1:
            ranges[-1][1] = position
        else:
            ranges.append([position, position])
    return signal + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges) + "]"


def main():
    parser = argparse.ArgumentParser(
        description="Fail on a flop with an asynchronous reset that loads, through logic, from a flop that "
                    "another reset clears, outside the first stage of a listed synchronizer. Flops without an "
                    "asynchronous reset are left out as destinations.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design file with top and files")
    parser.add_argument("--kit", required=True, help="run-time kit folder with lib/")
    parser.add_argument("--work", required=True, help="folder for the Yosys script, log and netlist")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATH",
                        help="read PATH in place of the design's FILE")
    arguments = parser.parse_args()

    try:
        replacements = {}
        for entry in arguments.replace:
            if "=" not in entry:
                raise CheckError(f"--replace {entry} is not FILE=PATH")
            original, replacement = entry.split("=", 1)
            replacements[original] = replacement
        top, data = elaborate(arguments.design, replacements, arguments.kit, arguments.work)
        netlist = Netlist(top, data)
        say(f"netlist read: {len(netlist.cells)} cells, {len(netlist.flops)} flop cells")
        failures = check(netlist)
    except CheckError as error:
        say(f"FAIL, the check could not run: {error}")
        return 1
    if failures:
        say(f"FAIL, {failures} pairs load across reset domains")
        return 1
    say("PASS, no flop loads from a flop that another reset clears")
    return 0


if __name__ == "__main__":
    sys.exit(main())
