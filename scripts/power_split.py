#!/usr/bin/env python3
# Power split by unit and class

import argparse
import json
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_regs.u_frame_drops", r"u_regs\.u_frame_drops\."),
    ("u_regs", r"u_regs\."),
    ("u_reg_front", r"u_reg_front\."),
    ("u_input", r"u_input\."),
    ("u_writer", r"u_writer\."),
    ("u_timer", r"u_timer\."),
    ("u_kernel", r"u_kernel\."),
    ("u_scheduler", r"u_scheduler\."),
    ("u_bank (8)", r"g_bank\[\d+\]\.u_bank\."),
    ("u_return", r"u_return\."),
    ("u_lane (4)", r"g_lane\[\d+\]\.u_lane\."),
    ("u_accumulator", r"u_accumulator\."),
    ("u_normalizer", r"u_normalizer\."),
    ("u_output", r"u_output\."),
    ("synchronizers", r"u_(rst_sync|reg_rst_sync|clk_rst_to_reg|reg_rst_to_clk)\."),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
TOP_UNITS = ["clock tree", "repair buffers", "other"]

# The router's repair passes name their buffers by purpose and a serial number. The ECO's
# own reset and scan enable buffers were added for fanout in the same way.
REPAIR_NAME = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|split|wire)\d+$|^eco\d+_\w*buffer$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")

# Synthesis names a flop after its register and appends its cell kind, in which E marks a load enable.
ENABLE_FLOP = re.compile(r"\$_(S|AL)?DFF(SR)?E_")

CLASSES = [
    ("macro", "SRAM macros"),
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("free", "flops on free-running clocks"),
    ("gated", "flops behind clock gates"),
    ("logic", "combinational logic"),
    ("repair", "timing repair buffers"),
    ("port", "port buffers"),
    ("physical", "tie, antenna and filler cells"),
    ("spare", "spare cells, tied still"),
]
CLASS_TITLE = dict(CLASSES)


class SplitError(Exception):
    pass


def pin_name(expression):
    return re.sub(r"[!()\s\"]", "", expression)


# read the cell kinds from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise SplitError(f"cannot read Liberty {path}: {error}")
        lines = re.sub(r"/\*.*?\*/", "", text, flags=re.S).splitlines()
        stack = []
        cell = None
        pin = None
        for text in lines:
            group = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", text)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "clock": None, "memory": False, "gate": False}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus"):
                    pin = cell["pins"].setdefault(name, {})
                elif cell is not None and kind in ("ff", "latch"):
                    cell["sequential"] = kind
                elif cell is not None and kind == "memory":
                    cell["memory"] = True
                text = text[group.end():]
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif key in ("clocked_on", "enable") and stack and stack[-1] in ("ff", "latch"):
                    cell["clock"] = pin_name(value)
                elif stack and stack[-1] in ("pin", "bus") and pin is not None:
                    pin[key] = value
            for _ in range(text.count("}")):
                if not stack:
                    raise SplitError(f"unbalanced braces in {path}")
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus"):
                    pin = None
    if not cells:
        raise SplitError("no cell in the Liberty files")
    for cell in cells.values():
        cell["kind"] = cell_kind(cell)
    return cells


def cell_kind(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    if cell["memory"]:
        return "macro"
    if cell["gate"]:
        cell["clock"] = next((n for n in inputs if pins[n].get("clock_gate_clock_pin") == "true"), None)
        cell["gated_output"] = next((n for n in outputs if pins[n].get("clock_gate_out_pin") == "true"), None)
        return "gate"
    if cell.get("sequential"):
        return "sequential"
    if not outputs:
        return "physical"
    functions = [pin_name(pins[name].get("function", "?")) for name in outputs]
    if all(function in ("0", "1") for function in functions):
        return "physical"
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]].get("function", "").replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
            return "buffer"
    return "logic"


# read the instances and nets of the flat netlist
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SplitError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+\S+\s*\(.*?\)\s*;", text, flags=re.S)
    end = text.find("endmodule", start.end() if start else 0)
    if not start or end < 0:
        raise SplitError(f"no module in {path}")
    if re.search(r"\bmodule\s", text[end:]):
        raise SplitError(f"{path} holds more than one module; a flat netlist is expected")

    ports = {"input": set(), "output": set()}
    instances = {}
    for statement in text[start.end():end].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(.*)", statement)
        if declaration:
            if declaration.group(1) in ports:
                for name in declaration.group(3).split(","):
                    ports[declaration.group(1)].add(name.strip())
            continue
        if statement.startswith("assign "):
            raise SplitError(f"{path}: assign statements are not traced: {statement[:80]}")
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise SplitError(f"{path}: cannot parse statement: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.replace("\\", "")] = {"cell": cell, "pins": pins}
    if not instances:
        raise SplitError(f"no instance in {path}")
    return ports, instances


# read the per-instance power table of the power check
def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SplitError(f"cannot read power table {path}: {error}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise SplitError(f"{path}: header is not {' '.join(header)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SplitError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise SplitError(f"{path}:{number}: a power figure is not a number: {line[:80]}")
        if any(value != value or abs(value) == float("inf") for value in values):
            raise SplitError(f"{path}:{number}: undefined power: {line[:80]}")
        if fields[0] in power:
            raise SplitError(f"{path}:{number}: instance {fields[0]} is listed twice")
        power[fields[0]] = {"cell": fields[1], "total": values[3]}
    if not power:
        raise SplitError(f"{path} lists no instance")
    return power


def read_report(path):
    try:
        return float(json.load(open(path))["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SplitError(f"cannot read power_mw from {path}: {error}")


def unit_of(name, kind):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    if "." not in name:
        if kind == "tree":
            return "clock tree"
        if kind == "repair":
            return "repair buffers"
    return "other"


def split(cells, ports, instances, power, clock_ports):
    for port in clock_ports:
        if port not in ports["input"]:
            raise SplitError(f"clock port {port} is not an input of the netlist")

    # map each net to its driver
    drivers = {}
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        if cell is None:
            raise SplitError(f"instance {name}: cell {instance['cell']} is in no Liberty file")
        if cell["kind"] == "macro":
            continue
        for pin in cell["outputs"]:
            net = instance["pins"].get(pin)
            if net:
                drivers[net] = (name, pin)

    def input_net(name):
        instance = instances[name]
        cell = cells[instance["cell"]]
        pin = cell["clock"] if cell["kind"] == "gate" else cell["inputs"][0]
        net = instance["pins"].get(pin)
        if not net:
            raise SplitError(f"instance {name}: pin {pin} is not connected")
        return net

    # find the clock source of a net: a clock port or a clock gate
    def clock_root(net, start):
        seen = 0
        while True:
            if net in ports["input"]:
                if net in clock_ports:
                    return ("port", net)
                raise SplitError(f"instance {start}: clock comes from input {net}, which is not a clock port")
            if net not in drivers:
                raise SplitError(f"instance {start}: clock net {net} has no driver")
            name, _ = drivers[net]
            kind = cells[instances[name]["cell"]]["kind"]
            if kind == "gate":
                return ("gate", name)
            if kind != "buffer":
                raise SplitError(f"instance {start}: clock net {net} is driven by {name} "
                                 f"({instances[name]['cell']}), neither a buffer nor a clock gate")
            net = input_net(name)
            seen += 1
            if seen > 200:
                raise SplitError(f"instance {start}: clock path loops at {net}")

    # collect the nets of the clock trees
    clock_nets = set(clock_ports)
    loads = defaultdict(list)
    for name, instance in instances.items():
        for net in instance["pins"].values():
            loads[net].append(name)
    frontier = list(clock_ports)
    tree = set()
    while frontier:
        net = frontier.pop()
        for name in loads[net]:
            cell = cells[instances[name]["cell"]]
            if name in tree or cell["kind"] not in ("buffer", "gate"):
                continue
            if input_net(name) != net:
                continue
            tree.add(name)
            output = cell["gated_output"] if cell["kind"] == "gate" else cell["outputs"][0]
            out_net = instances[name]["pins"].get(output)
            if out_net and out_net not in clock_nets:
                clock_nets.add(out_net)
                frontier.append(out_net)

    # A spare cell is still while every input it has is held by a tie cell.
    def tied_still(name):
        instance = instances[name]
        for pin in cells[instance["cell"]]["inputs"]:
            net = instance["pins"].get(pin)
            driver = drivers.get(net)
            if not net or not driver or not instances[driver[0]]["cell"].startswith("sg13g2_tie"):
                return False
        return True

    # place every instance in a class and a unit
    placed = {}
    for name, instance in instances.items():
        cell = cells[instance["cell"]]
        kind = cell["kind"]
        root = None
        if name.startswith("spare_") and (kind == "physical" or tied_still(name)):
            group = "spare"
        elif kind == "macro":
            group = "macro"
        elif kind == "gate":
            if name not in tree:
                raise SplitError(f"clock gate {name} is not reached from a clock port")
            group = "gate"
            root = clock_root(input_net(name), name)
        elif kind == "sequential":
            net = instance["pins"].get(cell["clock"])
            if not net:
                raise SplitError(f"flop {name}: clock pin {cell['clock']} is not connected")
            root = clock_root(net, name)
            group = "free" if root[0] == "port" else "gated"
        elif kind == "buffer" and name in tree:
            group = "tree"
            root = clock_root(input_net(name), name)
        elif kind == "buffer" and REPAIR_NAME.match(name):
            group = "repair"
        elif kind == "buffer" and PORT_BUFFER_NAME.match(name):
            group = "port"
        elif kind == "physical":
            group = "physical"
        elif kind in ("buffer", "logic"):
            group = "logic"
        else:
            raise SplitError(f"instance {name}: cell {instance['cell']} fits no class")
        if name not in power:
            raise SplitError(f"instance {name} of the netlist is not in the power table")
        if power[name]["cell"] != instance["cell"]:
            raise SplitError(f"instance {name}: cell {instance['cell']} in the netlist, "
                             f"{power[name]['cell']} in the power table")
        placed[name] = {"class": group, "unit": unit_of(name, group), "root": root,
                        "mw": power[name]["total"] * 1e3}

    # Filler and decap cells are only in the layout, so they may be missing from the netlist.
    for name, row in power.items():
        if name in placed:
            continue
        cell = cells.get(row["cell"])
        if cell is None or cell["kind"] != "physical" or row["total"] != 0.0:
            raise SplitError(f"instance {name} ({row['cell']}) of the power table is not in the netlist")
        placed[name] = {"class": "physical", "unit": "other", "root": None, "mw": 0.0}

    # share each leaf buffer's power among the flops, gates and macros it drives
    for name, row in placed.items():
        row["leaf_mw"] = 0.0
    for name, row in placed.items():
        if row["class"] != "tree":
            continue
        cell = cells[instances[name]["cell"]]
        net = instances[name]["pins"].get(cell["outputs"][0])
        sinks = [load for load in loads[net] if load != name and placed[load]["class"] != "tree"]
        for load in sinks:
            placed[load]["leaf_mw"] += row["mw"] / len(sinks)
    return placed


def print_tables(placed, power_mw, source):
    total = sum(row["mw"] for row in placed.values())
    print(f"power_split: {source}: {len(placed)} instances, {total:.3f} mW, report power_mw {power_mw:.3f}")

    # class table
    by_class = defaultdict(lambda: [0, 0.0])
    for row in placed.values():
        by_class[row["class"]][0] += 1
        by_class[row["class"]][1] += row["mw"]
    print()
    print(f"{'class':<36} {'cells':>7} {'mW':>8}")
    for group, title in CLASSES:
        count, mw = by_class[group]
        print(f"{title:<36} {count:>7} {mw:>8.3f}")
    print(f"{'total':<36} {len(placed):>7} {total:>8.3f}")

    # unit table with the classes as columns
    columns = ["macro", "tree", "gate", "free", "gated", "logic", "repair", "port", "physical", "spare"]
    heads = ["SRAM", "tree", "gates", "free", "gated", "logic", "repair", "port", "tie", "spare"]
    cells = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(lambda: [0, 0])
    leaves = defaultdict(float)
    for row in placed.values():
        cells[row["unit"]][row["class"]] += row["mw"]
        if row["class"] == "free":
            flops[row["unit"]][0] += 1
            leaves[row["unit"]] += row["leaf_mw"]
        elif row["class"] == "gated":
            flops[row["unit"]][1] += 1
    units = [name for name, _ in UNITS] + TOP_UNITS
    print()
    print(f"{'unit (mW)':<22}" + "".join(f"{head:>8}" for head in heads)
          + f"{'total':>9}{'free':>6}{'gated':>6}{'uW/free':>8}{'leaf uW':>8}")
    for unit in units:
        row = cells[unit]
        free, gated = flops[unit]
        each = f"{row['free'] / free * 1e3:8.2f}" if free else f"{'':>8}"
        leaf = f"{leaves[unit] / free * 1e3:8.2f}" if free else f"{'':>8}"
        print(f"{unit:<22}" + "".join(f"{row[column]:8.3f}" for column in columns)
              + f"{sum(row.values()):9.3f}{free:6d}{gated:6d}{each}{leaf}")
    print(f"{'total':<22}" + "".join(f"{by_class[column][1]:8.3f}" for column in columns) + f"{total:9.3f}")

    # clock gates with the flops and tree behind each
    behind = defaultdict(lambda: {"flops": 0, "flop_mw": 0.0, "tree": 0, "tree_mw": 0.0})
    for row in placed.values():
        if row["root"] and row["root"][0] == "gate":
            entry = behind[row["root"][1]]
            if row["class"] == "gated":
                entry["flops"] += 1
                entry["flop_mw"] += row["mw"]
            elif row["class"] == "tree":
                entry["tree"] += 1
                entry["tree_mw"] += row["mw"]
    print()
    print(f"{'clock gate':<44} {'gate uW':>8} {'flops':>6} {'flop mW':>8} {'bufs':>5} {'tree mW':>8}")
    for name in sorted(name for name, row in placed.items() if row["class"] == "gate"):
        entry = behind[name]
        print(f"{name:<44} {placed[name]['mw'] * 1e3:8.2f} {entry['flops']:6d} {entry['flop_mw']:8.3f}"
              f" {entry['tree']:5d} {entry['tree_mw']:8.3f}")

    # clock tree by root
    roots = defaultdict(lambda: [0, 0.0])
    for row in placed.values():
        if row["class"] == "tree":
            key = row["root"][1] if row["root"][0] == "port" else "behind gates"
            roots[key][0] += 1
            roots[key][1] += row["mw"]
    print()
    print(f"{'clock tree root':<24} {'bufs':>6} {'mW':>8}")
    for key in sorted(roots):
        print(f"{key:<24} {roots[key][0]:6d} {roots[key][1]:8.3f}")

    # repair buffers by the pass that named them
    kinds = defaultdict(lambda: [0, 0.0])
    for name, row in placed.items():
        if row["class"] == "repair":
            kind = re.sub(r"\d+$", "", name)
            kinds[kind][0] += 1
            kinds[kind][1] += row["mw"]
    print()
    print(f"{'repair buffers':<24} {'cells':>6} {'mW':>8}")
    for kind in sorted(kinds, key=lambda key: -kinds[key][1]):
        print(f"{kind:<24} {kinds[kind][0]:6d} {kinds[kind][1]:8.3f}")
    return total


# read the duty table of make duty
def read_duty(path):
    registers, gates = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SplitError(f"cannot read duty table {path}: {error}")
    header = ["kind", "unit", "name", "clock", "bits", "changes", "cycles"]
    if not lines or lines[0].split("\t") != header:
        raise SplitError(f"{path}: header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            kind, unit, name, clock = fields[:4]
            bits, changes, cycles = (int(field) for field in fields[4:])
        except ValueError:
            raise SplitError(f"{path}:{number}: cannot parse: {line[:80]}")
        if cycles <= 0:
            raise SplitError(f"{path}:{number}: no cycles")
        if kind == "register":
            registers[(unit, name)] = {"duty": changes / cycles, "clock": clock}
        elif kind == "gate":
            gates[name] = changes / cycles
        else:
            raise SplitError(f"{path}:{number}: unknown kind {kind}")

    # give each gated register the mean enable duty of its gate's copies
    copies = defaultdict(list)
    for name, enable in gates.items():
        copies[re.sub(r"\[\d+\]", "", name)].append(enable)
    for key, register in registers.items():
        if register["clock"] in ("clk", "reg_clk"):
            continue
        if register["clock"] not in copies:
            raise SplitError(f"{path}: register {key[0]} {key[1]} is behind {register['clock']}, which has no gate row")
        register["enable"] = sum(copies[register["clock"]]) / len(copies[register["clock"]])
    return registers, gates


def register_of(name):
    for unit, pattern in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return unit, re.sub(r"\[\d+\]", "", name[match.end():].split("$")[0])
    return "other", re.sub(r"\[\d+\]", "", name.split("$")[0])


# estimate the gating levers from the load and enable duty
def print_levers(placed, duty, reference, threshold, gate_uw, smallest):
    registers, gates = duty
    groups = defaultdict(lambda: {"flops": 0, "copies": set(), "flop_mw": 0.0, "leaf_mw": 0.0,
                                  "enable_mw": 0.0, "enable_leaf_mw": 0.0})
    unmatched = 0
    for name, row in placed.items():
        if row["class"] != "free":
            continue
        key = register_of(name)
        if key not in registers:
            unmatched += 1
            continue
        group = groups[key]
        group["flops"] += 1
        group["copies"].add(name.split(".")[0])
        group["flop_mw"] += row["mw"]
        group["leaf_mw"] += row["leaf_mw"]
        if ENABLE_FLOP.search(name):
            group["enable_mw"] += row["mw"]
            group["enable_leaf_mw"] += row["leaf_mw"]

    # New gates on the free-running groups. A register that the duty table already shows behind
    # a gate takes that gate's measured enable duty, any other the load duty as a lower bound.
    units = defaultdict(lambda: {"flops": 0, "gated": 0, "measured": 0, "groups": 0, "gates": set(),
                                 "flop_mw": 0.0, "leaf_mw": 0.0, "enable_mw": 0.0, "enable_leaf_mw": 0.0})
    # Synchronizers stay on the free clock, since a gate would add to their settling path.
    for key, group in groups.items():
        unit = units[key[0]]
        unit["flops"] += group["flops"]
        register = registers[key]
        copies = len(group["copies"])
        if key[0] == "synchronizers":
            continue
        if "enable" in register:
            duty = register["enable"]
            unit["measured"] += group["flops"]
            unit["gates"].add(register["clock"])
        elif register["duty"] < threshold and group["flops"] >= smallest * copies:
            duty = register["duty"]
            unit["groups"] += copies
        else:
            continue
        unit["gated"] += group["flops"]
        unit["flop_mw"] += group["flop_mw"] * (1 - duty)
        unit["leaf_mw"] += group["leaf_mw"] * (1 - duty)
        measured = "enable" in register
        unit["enable_mw"] += (group["flop_mw"] if measured else group["enable_mw"]) * (1 - duty)
        unit["enable_leaf_mw"] += (group["leaf_mw"] if measured else group["enable_leaf_mw"]) * (1 - duty)
    print()
    print(f"new gates: groups below a load duty of {threshold} with {smallest} flops or more, "
          f"{gate_uw:.1f} uW a gate")
    print("The enable columns count only flops that synthesis gave a load enable, or that are gated already.")
    print(f"{'unit':<22} {'free':>6} {'gated':>6} {'measured':>9} {'gates':>6} {'flops mW':>9}"
          f" {'leaves mW':>10} {'net mW':>8} {'enable mW':>10} {'leaves mW':>10}")
    totals = [0, 0, 0, 0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for unit_name in [name for name, _ in UNITS] + TOP_UNITS:
        if unit_name not in units:
            continue
        unit = units[unit_name]
        gates_added = unit["groups"] + len(unit["gates"])
        net = unit["flop_mw"] - gates_added * gate_uw / 1e3
        print(f"{unit_name:<22} {unit['flops']:6d} {unit['gated']:6d} {unit['measured']:9d} {gates_added:6d}"
              f" {unit['flop_mw']:9.3f} {unit['leaf_mw']:10.3f} {net:8.3f} {unit['enable_mw']:10.3f}"
              f" {unit['enable_leaf_mw']:10.3f}")
        for index, value in enumerate([unit["flops"], unit["gated"], unit["measured"], gates_added,
                                       unit["flop_mw"], unit["leaf_mw"], net, unit["enable_mw"],
                                       unit["enable_leaf_mw"]]):
            totals[index] += value
    print(f"{'total':<22} {totals[0]:6d} {totals[1]:6d} {totals[2]:9d} {totals[3]:6d} {totals[4]:9.3f}"
          f" {totals[5]:10.3f} {totals[6]:8.3f} {totals[7]:10.3f} {totals[8]:10.3f}")
    if unmatched:
        print(f"{unmatched} free flops have no register in the duty table and are left out")

    # Narrower enables of the existing gates. With a reference table from the netlist's own RTL,
    # the duty table's gated registers take their measured enables, each flop on its own.
    reference = reference or gates
    measured = reference is not gates
    behind = defaultdict(lambda: {"tree_mw": 0.0, "flop_mw": 0.0, "flops": [], "load": 0.0, "renamed": False})
    renamed = 0
    for name, row in placed.items():
        if not row["root"] or row["root"][0] != "gate":
            continue
        entry = behind[row["root"][1]]
        if row["class"] != "gated":
            entry["tree_mw"] += row["mw"]
            continue
        key = register_of(name)
        if key in registers:
            duty = registers[key].get("enable", registers[key]["duty"]) if measured else registers[key]["duty"]
        elif measured:
            duty = None
            renamed += 1
        else:
            raise SplitError(f"flop {name} behind a gate has no register in the duty table")
        entry["flop_mw"] += row["mw"]
        entry["flops"].append((row["mw"], duty))
        if duty is not None:
            entry["load"] = max(entry["load"], duty)
        else:
            entry["renamed"] = True
    print()
    if measured:
        print("existing gates: flops at the enables measured in the duty table")
    else:
        print("existing gates: enable narrowed to the highest load duty behind it")
    print(f"{'clock gate':<36} {'enable':>7} {'load':>7} {'behind mW':>10} {'saving mW':>10}")
    total = 0.0
    for name in sorted(behind):
        path = re.sub(r"\.u_cell$", "", name)
        if path not in reference:
            raise SplitError(f"clock gate {path} is not in the duty table of the netlist's RTL")
        entry = behind[name]
        enable = reference[path]
        saving = 0.0
        if entry["renamed"]:
            entry["load"] = enable
        if enable > 0:
            if measured:
                saving = sum(mw * max(0.0, 1 - duty / enable) for mw, duty in entry["flops"] if duty is not None)
            else:
                saving = entry["flop_mw"] * (1 - entry["load"] / enable)
            saving += entry["tree_mw"] * max(0.0, 1 - entry["load"] / enable)
        total += saving
        print(f"{path:<36} {enable:7.3f} {entry['load']:7.3f} {entry['tree_mw'] + entry['flop_mw']:10.3f}"
              f" {saving:10.3f}")
    print(f"{'total':<36} {'':>7} {'':>7} {'':>10} {total:10.3f}")
    if renamed:
        print(f"{renamed} flops behind existing gates have no register in the duty table, so they and the tree"
              " behind their gate are counted without a saving")


def main():
    parser = argparse.ArgumentParser(prog="power_split.py")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once for each")
    parser.add_argument("--clock", action="append", help="clock port (default clk and reg_clk)")
    parser.add_argument("--tolerance", type=float, default=0.005, help="mW allowed against power_mw")
    parser.add_argument("--duty", help="duty table of make duty, for the lever estimates")
    parser.add_argument("--reference-duty", help="duty table of the netlist's own RTL, when --duty is later")
    parser.add_argument("--threshold", type=float, default=0.5, help="load duty below which a group is gated")
    parser.add_argument("--gate-uw", type=float, default=5.0, help="power of one new gate")
    parser.add_argument("--smallest", type=int, default=8, help="fewest flops behind a new gate")
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("report")
    args = parser.parse_args()
    clock_ports = args.clock or ["clk", "reg_clk"]

    try:
        print(f"power_split: reading {len(args.lib)} Liberty files")
        cells = read_liberty(args.lib)
        print(f"power_split: reading {args.netlist}")
        ports, instances = read_netlist(args.netlist)
        print(f"power_split: reading {args.instances}")
        power = read_power(args.instances)
        power_mw = read_report(args.report)
        placed = split(cells, ports, instances, power, clock_ports)
        total = print_tables(placed, power_mw, args.instances)
        if args.duty:
            reference = read_duty(args.reference_duty)[1] if args.reference_duty else None
            print_levers(placed, read_duty(args.duty), reference, args.threshold, args.gate_uw, args.smallest)
    except SplitError as error:
        print(f"power_split: {error}")
        print("power_split: FAIL")
        return 1

    # check the sum against the report
    print()
    if abs(total - power_mw) > args.tolerance:
        print(f"power_split: the instances add up to {total:.4f} mW, the report gives {power_mw:.4f} mW")
        print("power_split: FAIL")
        return 1
    print(f"power_split: the instances add up to the report's power_mw within {args.tolerance} mW")
    print("power_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
