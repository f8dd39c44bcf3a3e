#!/usr/bin/env python3
# ==========================================================================
# area_breakdown.py : cell area by unit, register bank and stage
# ==========================================================================

import argparse
import glob
import os
import re
import sys

from eco_cones import read_functions
from flop_inventory import UNITS, unit_of

HOLD_LEVELS  = 4
RESET_SOURCE = re.compile(r"^(u_core_reset|u_chan_reset|u_chan_core_reset|u_core_chan_reset)\.stage2\$")
ANONYMOUS    = re.compile(r"^_\d+_$")
SCAN_FLOP    = re.compile(r"^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$")
SHARED       = "several"
TOP          = "top"

KIND_PATTERNS = [
    ("filler",   re.compile(r"^(FILLER|DECAP)")),
    ("tap",      re.compile(r"^TAPCELL")),
    ("flop",     re.compile(r"^(DFFHQN|SDFH)")),
    ("sync",     re.compile(r"^DFFASRHQN")),
    ("gate",     re.compile(r"^ICG")),
    ("buffer",   re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
    ("tie",      re.compile(r"^TIE(HI|LO)")),
]
CLASSES = ["flop", "sync", "gate", "logic", "buffer", "inverter", "tie", "macro"]
CLASS_LABELS = {
    "flop": "flops (scan twin area)", "sync": "reset synchronizer flops", "gate": "clock gates",
    "logic": "logic", "buffer": "buffers", "inverter": "inverters", "tie": "tie cells", "macro": "macros",
}

# Netlist statements, one a line
COMMENT     = re.compile(r"^\s*(/\*.*\*/|//.*)?\s*$")
MODULE      = re.compile(r"^module\s+([A-Za-z_]\w*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$")
CELL_START  = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN_LINE    = re.compile(r"^\s*\.([A-Za-z_]\w*)\s*\((.*)\)\s*,?\s*$")
CELL_END    = re.compile(r"^\s*\)\s*;\s*$")
NET_TOKEN   = re.compile(r"\s*(\\\S+|[A-Za-z_]\w*(?:\s*\[\d+\])?|\d+'[bh][01]+)\s*")


def fail(message):
    print(f"area_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ==========================================================================
# Libraries
# ==========================================================================

def read_lefs(paths):
    masters = {}
    sites   = {}
    for path in paths:
        name       = None
        pin        = None
        site       = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    properties = False
                if properties:
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                    continue
                if site is not None:
                    if words[0] == "SIZE":
                        sites[site] = float(words[3])
                    elif words[:2] == ["END", site]:
                        site = None
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    pin  = None
                    masters.setdefault(name, {"area": None, "block": False, "pins": {}})
                elif name is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["area"] is None:
            fail(f"LEF macro {name} has no size")
    return masters, sites


def kind_of(master_name, masters):
    if masters[master_name]["block"]:
        return "macro"
    for kind, pattern in KIND_PATTERNS:
        if pattern.match(master_name):
            return kind
    return "logic"


def counted_area(master_name, masters):
    match = SCAN_FLOP.match(master_name)
    if match:
        twin = f"SDFHx{match.group(1)}_{match.group(2)}"
        if twin not in masters:
            fail(f"no scan twin {twin} of {master_name} in the LEFs")
        return masters[twin]["area"]
    return masters[master_name]["area"]


# ==========================================================================
# Netlist
# ==========================================================================

def parse_nets(text, where):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"{where}: unparsed concatenation")
        parts = [part for part in text[1:-1].split(",")]
    else:
        parts = [text]
    nets = []
    for part in parts:
        match = NET_TOKEN.fullmatch(part)
        if not match:
            fail(f"{where}: unparsed net '{part.strip()}'")
        token = match.group(1)
        if "'" in token:
            nets.append("1'b1" if token.endswith("1") else "1'b0")
        else:
            nets.append(re.sub(r"\s+", "", token.lstrip("\\")))
    return nets


class Netlist:
    def __init__(self, path, masters):
        self.names   = []
        self.master  = []
        self.kind    = []
        self.area    = []
        self.inputs  = []
        self.outputs = []
        self.driver  = {}
        self.sinks   = {}
        self.ports   = {"input": set(), "output": set()}
        self.masters = masters
        self.read(path, masters)
        self.connect()

    def read(self, path, masters):
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        state   = "outside"
        current = None
        modules = 0
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            if COMMENT.match(line):
                continue
            if state == "header":
                if line.rstrip().endswith(");"):
                    state = "body"
                continue
            if state == "outside":
                match = MODULE.match(line)
                if not match:
                    fail(f"{where}: unparsed line: {line.strip()[:80]}")
                modules += 1
                if modules > 1:
                    fail(f"{where}: a second module; the netlist must be flat")
                state = "body" if line.rstrip().endswith(");") else "header"
                continue
            if state == "cell":
                match = PIN_LINE.match(line)
                if match:
                    pin, nets = match.group(1), parse_nets(match.group(2), where)
                    direction = masters[current[0]]["pins"].get(pin)
                    if direction is None:
                        fail(f"{where}: {current[0]} has no pin {pin}")
                    (current[3] if direction == "OUTPUT" else current[2]).append((pin, nets))
                    continue
                if CELL_END.match(line):
                    self.add(*current, masters)
                    state = "body"
                    continue
                fail(f"{where}: unparsed line: {line.strip()[:80]}")
            if line.strip() == "endmodule":
                state = "outside"
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                if direction in self.ports:
                    if high is None:
                        self.ports[direction].add(name)
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[direction].add(f"{name}[{bit}]")
                continue
            match = CELL_START.match(line)
            if match:
                master, name = match.groups()
                if master not in masters:
                    fail(f"{where}: unknown cell {master}")
                current = [master, name.lstrip("\\"), [], []]
                state   = "cell"
                continue
            fail(f"{where}: unparsed line: {line.strip()[:80]}")
        if state != "outside" or modules == 0:
            fail(f"{path} ends inside a statement or holds no module")
        if not self.names:
            fail(f"{path} holds no cell")

    def add(self, master, name, inputs, outputs, masters):
        self.names.append(name)
        self.master.append(master)
        self.kind.append(kind_of(master, masters))
        self.area.append(counted_area(master, masters))
        self.inputs.append(inputs)
        self.outputs.append(outputs)

    def connect(self):
        for port in self.ports["input"]:
            self.driver[port] = -1
        for index in range(len(self.names)):
            for pin, nets in self.outputs[index]:
                for net in nets:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = index
            for pin, nets in self.inputs[index]:
                for net in nets:
                    self.sinks.setdefault(net, []).append((index, pin))
        for net in self.sinks:
            if net not in self.driver and not net.startswith("1'b"):
                fail(f"net {net} is read and never driven")

    def pin(self, index, name):
        for pin, nets in self.inputs[index] + self.outputs[index]:
            if pin == name:
                return nets[0] if nets else None
        return None

    def input_nets(self, index):
        return [net for _, nets in self.inputs[index] for net in nets]

    def output_nets(self, index):
        return [net for _, nets in self.outputs[index] for net in nets]

    def combinational(self, index):
        return index >= 0 and self.kind[index] in ("logic", "buffer", "inverter", "tie")


# ==========================================================================
# Structure
# ==========================================================================

def bank_of(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"^g_channel\[\d+\]\.", "", base)
    return re.sub(r"\[\d+\]", "[]", base)


def entry_of(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


# Reset nets: the synchronizer outputs and their buffers and inverters
def reset_nets(netlist):
    sources = [index for index, name in enumerate(netlist.names) if RESET_SOURCE.match(name)]
    if len(sources) != 4:
        fail(f"found {len(sources)} reset synchronizer outputs, expected 4")
    found = set()
    stack = [net for index in sources for net in netlist.output_nets(index)]
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        for sink, _ in netlist.sinks.get(net, []):
            if netlist.kind[sink] in ("buffer", "inverter"):
                stack.extend(netlist.output_nets(sink))
    return found


# Per net: least logic levels back to a reset net
def reset_levels(netlist, resets):
    infinity = 1 << 30
    level    = {}
    for start in netlist.driver:
        if start in level:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in level:
                continue
            index = netlist.driver.get(net, -2)
            if net in resets:
                level[net] = 0
                continue
            if not netlist.combinational(index):
                level[net] = infinity
                continue
            sources = netlist.input_nets(index)
            if not expanded:
                stack.append((net, True))
                stack.extend((source, False) for source in sources if source not in level)
                continue
            step = 1 if netlist.kind[index] == "logic" else 0
            level[net] = min([level[source] + step for source in sources], default=infinity)
    return level, infinity


# Clock gates between a register and its clock port, nearest first
def clock_gates(netlist, net):
    gates = []
    seen  = set()
    while net not in seen:
        seen.add(net)
        index = netlist.driver.get(net, -2)
        if index == -1:
            return gates
        if index < 0:
            return None
        if netlist.kind[index] == "gate":
            gates.append(index)
            net = netlist.pin(index, "CLK")
            continue
        if netlist.kind[index] not in ("buffer", "inverter"):
            return None
        net = netlist.input_nets(index)[0]
    return None


# Three-valued net values with some nets held; every other register
# output, macro output and input port is unknown (None)
def evaluate(netlist, functions, held):
    values = {"1'b0": 0, "1'b1": 1}
    values.update(held)

    def value_of(tree, pins):
        operation = tree[0]
        if operation == "const":
            return int(tree[1])
        if operation == "pin":
            return pins[tree[1]]
        if operation == "not":
            inner = value_of(tree[1], pins)
            return None if inner is None else 1 - inner
        results = [value_of(term, pins) for term in tree[1:]]
        if operation == "and":
            return 0 if 0 in results else (None if None in results else 1)
        return 1 if 1 in results else (None if None in results else 0)

    for start in netlist.driver:
        if start in values:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            index = netlist.driver.get(net, -2)
            if not netlist.combinational(index):
                values[net] = None
                continue
            if not expanded:
                stack.append((net, True))
                stack.extend((source, False) for source in netlist.input_nets(index) if source not in values)
                continue
            master = netlist.master[index]
            if master not in functions:
                fail(f"no Liberty function for {master}")
            pins = {pin: values[nets[0]] for pin, nets in netlist.inputs[index]}
            for pin, nets in netlist.outputs[index]:
                if pin not in functions[master]:
                    fail(f"no Liberty function for {master}/{pin}")
                values[nets[0]] = value_of(functions[master][pin], pins)
    return values


# Cells of the D cone up to HOLD_LEVELS logic levels, and whether the
# register's own output is among their inputs
def hold_cone(netlist, flop, own):
    data   = netlist.pin(flop, "D")
    cells  = {}
    best   = {data: 0}
    stack  = [data]
    found  = False
    while stack:
        net = stack.pop()
        if net == own:
            found = True
            continue
        index = netlist.driver.get(net, -2)
        if not netlist.combinational(index):
            continue
        step  = 1 if netlist.kind[index] == "logic" else 0
        depth = best[net] + step
        if depth > HOLD_LEVELS:
            continue
        cells[index] = min(cells.get(index, depth), depth)
        for source in netlist.input_nets(index):
            if source not in best or best[source] > depth:
                best[source] = depth
                stack.append(source)
    return found, cells, data


# Cells on the path from the own output to D, used by nothing else and
# taking no reset net
def hold_only_cells(netlist, flop, own, cells, data, resets):
    on_path = set()
    changed = True
    while changed:
        changed = False
        for index in cells:
            if index in on_path:
                continue
            if any(net == own or netlist.driver.get(net) in on_path for net in netlist.input_nets(index)):
                on_path.add(index)
                changed = True
    keep = {index for index in on_path if not any(net in resets for net in netlist.input_nets(index))}
    changed = True
    while changed:
        changed = False
        for index in list(keep):
            for net in netlist.output_nets(index):
                for sink, pin in netlist.sinks.get(net, []):
                    if not (sink == flop and pin == "D") and sink not in keep:
                        keep.discard(index)
                        changed = True
                        break
                if index not in keep:
                    break
                if net in netlist.ports["output"]:
                    keep.discard(index)
                    changed = True
    return keep


def fan_in_cone(netlist, nets):
    cells = set()
    stack = list(nets)
    seen  = set(stack)
    while stack:
        index = netlist.driver.get(stack.pop(), -2)
        if not netlist.combinational(index) or index in cells:
            continue
        cells.add(index)
        for source in netlist.input_nets(index):
            if source not in seen:
                seen.add(source)
                stack.append(source)
    return cells


# Units that each unnamed cell reaches; cells reaching only ports go to
# the units that feed them
def cell_units(netlist):
    units = {}
    for index, name in enumerate(netlist.names):
        if not ANONYMOUS.match(name):
            unit = unit_of(name)
            if unit not in dict(UNITS):
                fail(f"{name} belongs to no unit")
            units[index] = frozenset([unit])
    order = sorted((index for index in range(len(netlist.names)) if index not in units), reverse=True)
    for start in order:
        if start in units:
            continue
        stack   = [(start, False)]
        on_path = set()
        while stack:
            index, expanded = stack.pop()
            if index in units:
                continue
            sinks = [sink for net in netlist.output_nets(index) for sink, _ in netlist.sinks.get(net, [])]
            if not expanded:
                on_path.add(index)
                stack.append((index, True))
                for sink in sinks:
                    if sink not in units:
                        if sink in on_path:
                            fail(f"combinational loop through {netlist.names[sink]}")
                        stack.append((sink, False))
                continue
            found = set()
            for sink in sinks:
                found |= units[sink]
            if any(net in netlist.ports["output"] for net in netlist.output_nets(index)):
                found.add("port")
            units[index] = frozenset(found)
            on_path.discard(index)
    labels = {}
    for index in range(len(netlist.names)):
        found = units[index] - {"port"}
        if not found:
            sources = set()
            for net in netlist.input_nets(index):
                driver = netlist.driver.get(net, -2)
                if driver >= 0:
                    sources |= units[driver] - {"port"}
            found = sources or {TOP}
        labels[index] = next(iter(found)) if len(found) == 1 else SHARED
    return labels


# ==========================================================================
# Registers
# ==========================================================================

def analyse_registers(netlist, resets, functions):
    level, infinity = reset_levels(netlist, resets)
    # Functional mode: scan_en low in both evaluations
    free     = evaluate(netlist, functions, {"scan_en": 0})
    sources  = [index for index, name in enumerate(netlist.names) if RESET_SOURCE.match(name)]
    held     = {netlist.pin(index, "QN"): 1 for index in sources}
    held["scan_en"] = 0
    in_reset = evaluate(netlist, functions, held)
    registers = []
    for index, kind in enumerate(netlist.kind):
        if kind not in ("flop", "sync"):
            continue
        name = netlist.names[index]
        data = netlist.pin(index, "D")
        own  = netlist.pin(index, "QN")
        if data is None or own is None or netlist.pin(index, "CLK") is None:
            fail(f"register {name} lacks a D, QN or CLK connection")
        hold, cells, _ = hold_cone(netlist, index, own)
        only = hold_only_cells(netlist, index, own, cells, data, resets) if hold else set()
        gates = clock_gates(netlist, netlist.pin(index, "CLK"))
        if gates is None:
            fail(f"clock of {name} does not trace to a gate or a port")
        # A gate held closed in reset keeps the register, whatever D reads
        closed   = any(in_reset[netlist.pin(gate, "ENA")] == 0 for gate in gates)
        reset_on = free[data] is None and in_reset[data] is not None
        suffix = re.search(r"\$_(\w+?)_?$", name)
        registers.append({
            "index": index, "name": name, "bank": bank_of(name), "entry": entry_of(name),
            "area": netlist.area[index], "hold": hold, "hold_cells": only,
            "hold_area": sum(netlist.area[cell] for cell in only),
            "reset_level": level[data] if level[data] < infinity else None,
            "reset": reset_on and not closed, "reset_closed": reset_on and closed,
            "constant": free[data] is not None,
            "gate": netlist.names[gates[0]] if gates else "",
            "hint": suffix.group(1) if suffix else "",
            "data": data, "clock": netlist.pin(index, "CLK"), "kind": netlist.kind[index],
        })
    if not registers:
        fail("the netlist holds no register")
    return registers


def classify_banks(registers):
    entries = {}
    for register in registers:
        entries[register["entry"]] = entries.get(register["entry"], 0) + 1
    banks = {}
    for register in registers:
        bank = banks.setdefault(register["bank"], {"registers": [], "array": False, "width": 0})
        bank["registers"].append(register)
        inner = re.sub(r"^g_channel\[\d+\]\.", "", register["entry"])
        bank["array"] = bank["array"] or "[" in inner
        bank["width"] = max(bank["width"], entries[register["entry"]])
    for name, bank in banks.items():
        if bank["registers"][0]["kind"] == "sync" or name.startswith(tuple(f"{unit}." for unit in
                                                                            ("u_core_reset", "u_chan_reset"))):
            bank["use"] = "control"
        elif bank["array"] and bank["width"] >= 8:
            bank["use"] = "storage"
        elif not bank["array"] and bank["width"] >= 16:
            bank["use"] = "pipeline"
        else:
            bank["use"] = "control"
        if "_sync." in name or name.split(".")[0] in ("u_chan_core_reset", "u_core_chan_reset"):
            bank["use"] = "control"
    return banks


def load_of(register):
    if register["hold"] and register["gate"]:
        return "both"
    if register["hold"]:
        return "hold"
    if register["gate"]:
        return "gate"
    return "none"


def hint_disagrees(register):
    hint = register["hint"]
    return ("E" in hint.split("_")[0]) != register["hold"] or hint.startswith("SDFF") != register["reset"]


def twins_and_constants(registers):
    constants = [register for register in registers if register["constant"]]
    groups = {}
    for register in registers:
        if not register["constant"]:
            groups.setdefault((register["data"], register["clock"]), []).append(register)
    twins = [group for group in groups.values() if len(group) > 1]
    return constants, twins


# ==========================================================================
# Layout stages
# ==========================================================================

def read_def(path, masters, sites):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    body  = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    cells = {}
    for statement in body.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component '{statement.strip()[:60]}'")
        if words[2] not in masters:
            fail(f"{path}: unknown cell {words[2]}")
        cells[words[1].replace("\\", "")] = words[2]
    if len(cells) != int(body.group(1)):
        fail(f"{path}: {len(cells)} components read, {body.group(1)} declared")
    # Core as the bounding box of the rows
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{path} has no ROW")
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"{path}: site {site} is in no LEF")
        x, y = int(x) / scale, int(y) / scale
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + int(count_x) * int(step_x) / scale)
        y_high = max(y_high, y + sites[site])
    return cells, (x_high - x_low) * (y_high - y_low)


def layout_kind(name, master, masters):
    kind = kind_of(master, masters)
    if kind == "filler":
        return None
    if kind == "macro":
        return "macros"
    if kind == "tap":
        return "taps"
    if name.startswith("spare_"):
        return "spares"
    return "cells"


# ==========================================================================
# Reports
# ==========================================================================

def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(title, header, rows, widths):
    print()
    print(title)
    print(rule(widths))
    print("  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    print(rule(widths))
    for row in rows:
        print("  ".join(f"{text:<{width}}" for text, width in zip(row, widths)).rstrip())
    print(rule(widths))


def area(value):
    return f"{value:,.1f}"


def summary(netlist, registers, banks):
    total = sum(area for index, area in enumerate(netlist.area) if netlist.kind[index] not in ("macro", "filler", "tap"))
    macro = sum(area for index, area in enumerate(netlist.area) if netlist.kind[index] == "macro")
    hold  = [register for register in registers if register["hold"]]
    reset = [register for register in registers if register["reset"]]
    constants, twins = twins_and_constants(registers)
    twin_count = sum(len(group) - 1 for group in twins)
    twin_area  = sum(register["area"] for group in twins for register in group[1:])
    hold_only  = set().union(*[register["hold_cells"] for register in hold]) if hold else set()
    rows = [
        ("standard cells, flops at scan twin area", f"{sum(1 for kind in netlist.kind if kind not in ('macro',)):,}", area(total)),
        ("macros", f"{netlist.kind.count('macro')}", area(macro)),
        ("registers", f"{len(registers):,}", area(sum(register["area"] for register in registers))),
        (f"registers with own output in D cone ({HOLD_LEVELS} levels)", f"{len(hold):,}", ""),
        ("hold-only cells of those registers", f"{len(hold_only):,}", area(sum(netlist.area[cell] for cell in hold_only))),
        ("registers with a synchronous reset term", f"{len(reset):,}", area(sum(register["area"] for register in reset))),
        ("registers constant in reset behind a gate closed in reset", f"{sum(r['reset_closed'] for r in registers):,}",
         area(sum(r["area"] for r in registers if r["reset_closed"]))),
        ("registers with a constant input", f"{len(constants):,}", area(sum(register["area"] for register in constants))),
        ("registers with a twin (beyond the first)", f"{twin_count:,}", area(twin_area)),
    ]
    own_area = sum(netlist.masters[netlist.master[index]]["area"] for index, kind in enumerate(netlist.kind)
                   if kind not in ("macro", "filler", "tap"))
    rows.insert(1, ("standard cells, flops at their own area", "", area(own_area)))
    table("Summary", ("Item", "Count", "Area (um2)"), rows, (60, 8, 10))
    return total, macro


def report_units(netlist, labels):
    unit_rows = {unit: {kind: 0.0 for kind in CLASSES} for unit, _ in UNITS}
    unit_rows[SHARED] = {kind: 0.0 for kind in CLASSES}
    unit_rows[TOP]    = {kind: 0.0 for kind in CLASSES}
    for index, kind in enumerate(netlist.kind):
        unit_rows[labels[index]][kind] += netlist.area[index]
    rows = []
    for unit, label in UNITS + [(SHARED, "several units"), (TOP, "top level")]:
        values = unit_rows[unit]
        rows.append([label] + [area(values[kind]) for kind in ("flop", "gate", "logic", "buffer", "inverter")]
                    + [area(sum(values[kind] for kind in CLASSES if kind != "macro"))])
    totals = [sum(unit_rows[unit][kind] for unit in unit_rows) for kind in CLASSES]
    rows.append(["total"] + [area(totals[CLASSES.index(kind)]) for kind in ("flop", "gate", "logic", "buffer", "inverter")]
                + [area(sum(totals) - totals[CLASSES.index("macro")])])
    table("Standard cell area by unit and class (um2); flops include the reset synchronizers, ties count in the total",
          ("Unit", "Flops", "Gates", "Logic", "Buffers", "Inverters", "Total"), rows, (20, 9, 7, 9, 8, 9, 9))
    rows = []
    for kind in CLASSES:
        count = netlist.kind.count(kind)
        rows.append((CLASS_LABELS[kind], f"{count:,}", area(totals[CLASSES.index(kind)])))
    table("Cells by class", ("Class", "Cells", "Area (um2)"), rows, (26, 8, 10))


def report_registers(netlist, registers, banks, labels):
    # Use, reset and load
    grid = {}
    for name, bank in banks.items():
        for register in bank["registers"]:
            key = (bank["use"], "reset" if register["reset"] else "none", load_of(register))
            count, value = grid.get(key, (0, 0.0))
            grid[key] = (count + 1, value + register["area"])
    rows = [(use, reset, load, f"{count:,}", area(value)) for (use, reset, load), (count, value) in sorted(grid.items())]
    table("Registers by use, reset term and load (hold: own output in the D cone; gate: a clock gate)",
          ("Use", "Reset", "Load", "Flops", "Area (um2)"), rows, (8, 5, 4, 6, 10))

    closed = {}
    for register in registers:
        if register["reset_closed"]:
            closed[register["bank"]] = closed.get(register["bank"], 0) + 1
    print("D constant in reset behind a gate held closed in reset (no reset term): "
          + ", ".join(f"{bank} {count:,}" for bank, count in sorted(closed.items(), key=lambda item: -item[1])))

    # Reset nets in the D cone, with and without a reset term
    levels = {}
    for register in registers:
        if register["reset_level"] is not None:
            key = (register["reset_level"], register["reset"])
            levels[key] = levels.get(key, 0) + 1
    print("reset net in the D cone, by logic levels from D, registers with / without a reset term: "
          + ", ".join(f"{level}: {levels.get((level, True), 0):,} / {levels.get((level, False), 0):,}"
                      for level in sorted({level for level, _ in levels})))

    disagree = {}
    for register in registers:
        if hint_disagrees(register):
            key = (register["bank"], register["hint"], register["hold"], register["reset"])
            disagree[key] = disagree.get(key, 0) + 1
    rows = [(bank, hint, "yes" if hold else "no", "yes" if reset else "no", f"{count:,}")
            for (bank, hint, hold, reset), count in sorted(disagree.items(), key=lambda item: -item[1])]
    table(f"Name suffixes that disagree with the structure ({sum(disagree.values()):,} registers)",
          ("Bank", "Suffix", "Hold", "Reset", "Flops"), rows[:40], (56, 10, 4, 5, 6))

    # Banks
    rows = []
    for name, bank in sorted(banks.items(), key=lambda item: -sum(r["area"] for r in item[1]["registers"])):
        members = bank["registers"]
        loads   = {load: sum(1 for r in members if load_of(r) == load) for load in ("hold", "gate", "both", "none")}
        rows.append((name[:52], labels[members[0]["index"]].replace("u_", ""), bank["use"], f"{len(members):,}",
                     area(sum(r["area"] for r in members)),
                     f"{sum(1 for r in members if r['reset']):,}",
                     f"{loads['hold']}/{loads['gate']}/{loads['both']}/{loads['none']}"))
    table("Register banks (indices removed), largest first; load is hold/gate/both/none",
          ("Bank", "Unit", "Use", "Flops", "Area", "Reset", "Load"), rows, (52, 15, 8, 6, 8, 6, 18))


def report_holds(netlist, registers, banks, labels):
    rows  = []
    total = 0.0
    for name, bank in banks.items():
        held = [r for r in bank["registers"] if r["hold"]]
        if not held:
            continue
        cells = set().union(*[r["hold_cells"] for r in held])
        value = sum(netlist.area[cell] for cell in cells)
        total += value
        gates = sorted({re.sub(r"\[\d+\]", "[]", r["gate"]) for r in held if r["gate"]}) or ["none"]
        masters = {}
        for cell in cells:
            masters[re.sub(r"_ASAP7.*", "", netlist.master[cell])] = masters.get(re.sub(r"_ASAP7.*", "", netlist.master[cell]), 0) + 1
        common = ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])[:3])
        rows.append((value, name, len(held), len(cells), gates, common))
    rows.sort(key=lambda row: -row[0])
    table(f"Hold-only cells by bank ({HOLD_LEVELS} levels), all banks {area(total)} um2",
          ("Bank", "Held", "Cells", "Area", "Cells by type"),
          [(name[:52], f"{held:,}", f"{cells:,}", area(value), common) for value, name, held, cells, gates, common in rows],
          (52, 6, 6, 7, 40))
    print()
    print("Clock gates of the banks with hold-only cells")
    for value, name, held, cells, gates, common in rows:
        print(f"  {name}: {', '.join(gates)}")


def report_constants(registers):
    constants, twins = twins_and_constants(registers)
    print()
    print(f"Registers with a constant input: {len(constants):,}, {area(sum(r['area'] for r in constants))} um2")
    for register in constants:
        print(f"  constant {register['name']}")
    twin_count = sum(len(group) - 1 for group in twins)
    print(f"Registers with a twin (same D and clock): {sum(len(group) for group in twins):,} in "
          f"{len(twins):,} groups, {twin_count:,} beyond the first of each group, "
          f"{area(sum(r['area'] for group in twins for r in group[1:]))} um2")
    for group in twins:
        print("  twins " + " ".join(register["name"] for register in group))


def report_buffers(netlist, labels, resets):
    kinds = {}
    for index, kind in enumerate(netlist.kind):
        if kind not in ("buffer", "inverter"):
            continue
        source = netlist.input_nets(index)[0]
        driver = netlist.driver.get(source, -2)
        sinks  = [pin for net in netlist.output_nets(index) for _, pin in netlist.sinks.get(net, [])]
        if any(pin in ("CLK",) for pin in sinks):
            net_kind = "clock"
        elif source in resets:
            net_kind = "reset"
        elif driver >= 0 and netlist.kind[driver] in ("flop", "sync"):
            net_kind = "register output"
        elif driver == -1:
            net_kind = "input port"
        elif any(net in netlist.ports["output"] for net in netlist.output_nets(index)):
            net_kind = "output port"
        else:
            net_kind = "logic"
        key = (kind, net_kind, labels[index])
        count, value, fanout = kinds.get(key, (0, 0.0, 0))
        kinds[key] = (count + 1, value + netlist.area[index], fanout + len(sinks))
    totals = {}
    for (kind, net_kind, unit), (count, value, fanout) in kinds.items():
        old = totals.get((kind, net_kind), (0, 0.0, 0))
        totals[(kind, net_kind)] = (old[0] + count, old[1] + value, old[2] + fanout)
    rows = [(kind, net_kind, f"{count:,}", area(value), f"{fanout / count:.1f}")
            for (kind, net_kind), (count, value, fanout) in sorted(totals.items(), key=lambda item: -item[1][1])]
    table("Buffers and inverters from synthesis by the net they read", ("Class", "Input net", "Cells", "Area", "Sinks"),
          rows, (8, 16, 7, 7, 5))
    rows = []
    for unit, label in UNITS + [(SHARED, "several units"), (TOP, "top level")]:
        row = [label]
        for kind, net_kind in (("inverter", "register output"), ("inverter", "logic"), ("buffer", "logic"), ("buffer", "reset")):
            count, value, _ = kinds.get((kind, net_kind, unit), (0, 0.0, 0))
            row.append(f"{count:,} / {value:.1f}")
        other = sum(value for (kind, net_kind, owner), (count, value, _) in kinds.items()
                    if owner == unit and (kind, net_kind) not in (("inverter", "register output"), ("inverter", "logic"),
                                                                  ("buffer", "logic"), ("buffer", "reset")))
        row.append(area(other))
        rows.append(row)
    table("Buffers and inverters by unit (cells / um2)",
          ("Unit", "INV on QN", "INV in logic", "BUF in logic", "BUF on reset", "Other um2"), rows, (20, 14, 14, 14, 12, 9))


def report_cones(netlist, banks, labels):
    rows = {}
    for name, bank in banks.items():
        members = bank["registers"]
        cells   = fan_in_cone(netlist, [r["data"] for r in members])
        value   = sum(netlist.area[cell] for cell in cells)
        own     = sum(netlist.area[cell] for cell in cells if labels[cell] == labels[members[0]["index"]])
        rows.setdefault(labels[members[0]["index"]], []).append((value, own, name, len(members), len(cells)))
    listed = []
    for unit, label in UNITS:
        for value, own, name, members, cells in sorted(rows.get(unit, []), reverse=True)[:3]:
            listed.append((label, name[:50], f"{members:,}", f"{cells:,}", area(value), area(own)))
    table("Largest D cones per unit (three banks each; cones of banks overlap)",
          ("Unit", "Bank", "Flops", "Cells", "Area", "In unit"), listed, (20, 50, 6, 6, 8, 8))


def report_ties(netlist):
    ties = [index for index, kind in enumerate(netlist.kind) if kind == "tie"]
    print()
    for index in ties:
        sinks = [sink for net in netlist.output_nets(index) for sink, _ in netlist.sinks.get(net, [])]
        print(f"tie {netlist.names[index]} ({netlist.master[index]}): {len(sinks):,} sinks")
    spares = [name for name in netlist.names if name.startswith("spare_")]
    print(f"spare cells in the netlist: {len(spares):,}")


def report_stages(netlist, stages, masters, sites, synthesis_total):
    names = {name: index for index, name in enumerate(netlist.names)}
    rows  = []
    for label, path in stages:
        cells, core = read_def(path, masters, sites)
        kinds  = {"cells": [0, 0.0], "spares": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0]}
        kept   = [0, 0.0, 0.0]
        added  = {}
        for name, master in cells.items():
            kind = layout_kind(name, master, masters)
            if kind is None:
                continue
            value = masters[master]["area"]
            kinds[kind][0] += 1
            kinds[kind][1] += value
            if kind != "cells":
                continue
            if name in names:
                kept[0] += 1
                kept[1] += netlist.area[names[name]]
                kept[2] += value
            else:
                prefix = re.sub(r"(_?\d+)+$", "", name.split(".")[-1]) or "unnamed"
                if kind_of(master, masters) == "tie":
                    prefix = "tie cells"
                prefix = f"{prefix} ({kind_of(master, masters)})"
                count, total = added.get(prefix, (0, 0.0))
                added[prefix] = (count + 1, total + value)
        removed = [index for name, index in names.items()
                   if name not in cells and netlist.kind[index] not in ("macro",)]
        used = sum(value for _, value in kinds.values())
        clusters = {re.match(r"spare_(\d+)_", name).group(1) for name in cells if re.match(r"spare_\d+_", name)}
        ties = [masters[master]["area"] for name, master in cells.items() if kind_of(master, masters) == "tie"]
        print()
        print(f"Stage {label} ({os.path.basename(path)}), counted as the utilization check counts")
        for kind in ("cells", "spares", "taps", "macros"):
            print(f"  {kind:<8} {kinds[kind][0]:>8,} {kinds[kind][1]:>10.1f}")
        print(f"  core              {core:>10.1f}")
        print(f"  utilization {100.0 * used / core:.2f}%")
        print(f"  tie cells {len(ties):,}, {sum(ties):.1f} um2; spare clusters {len(clusters)}")
        print(f"  synthesis cells kept {kept[0]:,}: {kept[1]:.1f} um2 at synthesis, {kept[2]:.1f} um2 here "
              f"({kept[2] - kept[1]:+.1f} um2 resizing)")
        print(f"  synthesis cells removed {len(removed):,}: {sum(netlist.area[i] for i in removed):.1f} um2 "
              f"({sum(1 for i in removed if netlist.kind[i] in ('buffer', 'inverter')):,} buffers and inverters)")
        for prefix, (count, total) in sorted(added.items(), key=lambda item: -item[1][1])[:12]:
            print(f"  added {prefix:<32} {count:>7,} {total:>9.1f}")
        rows.append((label, f"{kinds['cells'][0]:,}", area(kinds["cells"][1]), f"{kinds['cells'][1] - synthesis_total:+.1f}",
                     f"{100.0 * used / core:.2f}%"))
    table("Cell area by stage (flops at scan twin area at synthesis)",
          ("Stage", "Cells", "Area (um2)", "Change", "Utilization"), rows, (12, 8, 10, 8, 11))


def main():
    global HOLD_LEVELS
    parser = argparse.ArgumentParser(description="area breakdown of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", required=True, help="folder whose *.lef files give cell sizes and pins")
    parser.add_argument("--lib-dir", required=True, help="folder whose slow-corner Liberty files give cell functions")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="a layout stage's DEF, compared with the netlist")
    parser.add_argument("--summary", action="store_true", help="print the summary table alone")
    parser.add_argument("--hold-levels", type=int, default=HOLD_LEVELS,
                        help="logic levels searched from D for the register's own output")
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
    if not lefs:
        fail(f"no LEF in {arguments.lef_dir}")
    masters, sites = read_lefs(lefs)
    libs    = sorted(glob.glob(os.path.join(arguments.lib_dir, "*_SS_nldm_2*.lib*")))
    if not libs:
        fail(f"no slow-corner Liberty file in {arguments.lib_dir}")
    functions = read_functions(libs)
    stages  = []
    for stage in arguments.stage:
        if "=" not in stage:
            fail(f"stage {stage} is not LABEL=DEF")
        stages.append(tuple(stage.split("=", 1)))

    HOLD_LEVELS = arguments.hold_levels
    netlist   = Netlist(arguments.netlist, masters)
    resets    = reset_nets(netlist)
    registers = analyse_registers(netlist, resets, functions)
    banks     = classify_banks(registers)
    print(f"netlist {arguments.netlist}: {len(netlist.names):,} cells, {len(registers):,} registers")
    total, _ = summary(netlist, registers, banks)
    if arguments.summary:
        return

    labels = cell_units(netlist)
    report_units(netlist, labels)
    report_registers(netlist, registers, banks, labels)
    report_holds(netlist, registers, banks, labels)
    report_buffers(netlist, labels, resets)
    report_cones(netlist, banks, labels)
    report_ties(netlist)
    report_constants(registers)
    if stages:
        report_stages(netlist, stages, masters, sites, total)


if __name__ == "__main__":
    main()
