#!/usr/bin/env python3
# ==========================================================================
# unit_cells.py : synthesized cells and registers per unit
# ==========================================================================

import argparse
import re
import sys

from flop_inventory import FLOP_CELLS, UNITS, unit_of

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}
MACRO_CELLS = re.compile(r"^fake")
ANONYMOUS   = re.compile(r"^_\d+_$")
SHARED      = "several"
TOP         = "top"

STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
PIN_START = re.compile(r"\.([A-Za-z0-9_]+)\s*\(")
NET       = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+")


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


def pin_nets(text):
    nets = []
    for token in NET.findall(text):
        if token.startswith("\\"):
            nets.append(token[1:])
        elif "'" not in token:
            nets.append(re.sub(r"\s+", "", token))
    return nets


# Pins of one statement, each with the nets of its expression
def read_pins(body):
    pins   = {}
    starts = list(PIN_START.finditer(body))
    for index, start in enumerate(starts):
        end  = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        text = body[start.end():end].rstrip().rstrip(",").rstrip()
        if not text.endswith(")"):
            fail(f"unparsed pin .{start.group(1)}({text[:40]}")
        pins[start.group(1)] = pin_nets(text[:-1])
    return pins


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    if not text.rstrip().endswith("endmodule"):
        fail(f"{path} does not end with endmodule")

    ports = {"input": set(), "output": set()}
    for direction, high, low, name in PORT_LINE.findall(text):
        if high == "":
            ports[direction].add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[direction].add(f"{name}[{bit}]")
    outputs = ports["output"]

    instances = {}
    for master, name, body in STATEMENT.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = read_pins(body)
        if not any(pin in OUTPUT_PINS for pin in pins):
            fail(f"{name} ({master}) has no known output pin")
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance")
    if not outputs:
        fail(f"{path} declares no output port")

    # Every net read has a driver
    driven = set(ports["input"])
    for master, pins in instances.values():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                driven.update(nets)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS and not driven.issuperset(nets):
                fail(f"pin {pin} of {name} reads a net that nothing drives")
    return instances, outputs


# Units that each cell's result reaches, through unnamed cells only
def reached_labels(instances, outputs, label_of):
    drivers = {}
    sinks   = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    sinks.setdefault(net, []).append(name)

    # Depth first, each cell closed once all the cells it drives are
    reached  = {}
    on_path  = set()
    for start in instances:
        if not ANONYMOUS.match(start) or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            driven = []
            for pin, nets in instances[name][1].items():
                if pin in OUTPUT_PINS:
                    driven.extend(nets)
            if not expanded:
                on_path.add(name)
                stack.append((name, True))
                for net in driven:
                    for sink in sinks.get(net, []):
                        if not ANONYMOUS.match(sink) or sink in reached:
                            continue
                        if sink in on_path:
                            fail(f"combinational loop through {sink}")
                        stack.append((sink, False))
                continue
            labels = set()
            for net in driven:
                if net in outputs:
                    labels.add("port")
                for sink in sinks.get(net, []):
                    labels |= reached[sink] if ANONYMOUS.match(sink) else {label_of(sink)}
            reached[name] = frozenset(labels)
            on_path.discard(name)
    return reached, drivers


# Named cells that feed a cell, through unnamed cells only
def feeding_names(start, instances, drivers):
    found = set()
    seen  = {start}
    stack = [start]
    while stack:
        for pin, nets in instances[stack.pop()][1].items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                driver = drivers.get(net)
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                if ANONYMOUS.match(driver):
                    stack.append(driver)
                else:
                    found.add(driver)
    return found


def main():
    parser = argparse.ArgumentParser(description="cells and registers per unit of a synthesized netlist")
    parser.add_argument("netlist")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX",
                        help="registers whose names match REGEX, and the cells that reach only them")
    arguments = parser.parse_args()

    instances, outputs = read_netlist(arguments.netlist)
    labels = {unit: label for unit, label in UNITS}

    groups = []
    for group in arguments.group:
        if "=" not in group:
            fail(f"group {group} is not NAME=REGEX")
        group_name, pattern = group.split("=", 1)
        matcher = re.compile(pattern)
        members = [name for name, (master, _) in instances.items()
                   if FLOP_CELLS.match(master) and matcher.search(name)]
        if not members:
            fail(f"group {group_name} matches no register")
        groups.append((group_name, matcher, len(members)))

    # Named cells by their own name
    def unit_label(name):
        unit = unit_of(name)
        if unit not in labels:
            fail(f"{name} belongs to no unit")
        return unit

    reached, drivers = reached_labels(instances, outputs, unit_label)

    rows = {unit: [0, 0] for unit, _ in UNITS}
    rows[SHARED] = [0, 0]
    rows[TOP]    = [0, 0]
    port_only = 0
    macros    = 0
    for name, (master, pins) in instances.items():
        if MACRO_CELLS.match(master):
            macros += 1
            continue
        if not ANONYMOUS.match(name):
            unit = unit_label(name)
        else:
            # A cell that feeds output ports alone counts with its sources
            units = reached[name] - {"port"}
            if not units:
                port_only += 1
                units = {unit_label(source) for source in feeding_names(name, instances, drivers)}
            if not units:
                units = {TOP}
            unit = next(iter(units)) if len(units) == 1 else SHARED
        rows[unit][0] += 1
        rows[unit][1] += bool(FLOP_CELLS.match(master))

    # Table as the specification holds it
    total = [sum(row[0] for row in rows.values()), sum(row[1] for row in rows.values())]
    rule  = "====================  ==========  ==========  ======"
    print(rule)
    print(f"{'Unit':<20}  {'Cells':<10}  {'Registers':<10}  Share")
    print(rule)
    for unit, label in UNITS + [(SHARED, "several units"), (TOP, "top level")]:
        cells, registers = rows[unit]
        print(f"{label:<20}  {cells:<10,}  {registers:<10,}  {100.0 * cells / total[0]:.1f}%")
    print(f"{'total':<20}  {total[0]:<10,}  {total[1]:<10,}  100.0%")
    print(rule)
    print(f"standard cells {total[0]:,}, registers {total[1]:,}, macros {macros}, "
          f"{port_only:,} cells counted by their sources")

    # Registers that hold a constant or another register's value
    tied  = 0
    twins = {}
    for name, (master, pins) in instances.items():
        if not FLOP_CELLS.match(master):
            continue
        data   = pins.get("D", [])
        driver = drivers.get(data[0]) if data else None
        if not data or (driver is not None and instances[driver][0].startswith("TIE")):
            tied += 1
            continue
        key = (tuple(data), tuple(pins.get("CLK", [])))
        twins[key] = twins.get(key, 0) + 1
    equal = sum(count - 1 for count in twins.values())
    print(f"registers with a constant input {tied:,}, registers equal to another {equal:,}")

    # Register groups and the cells that serve only them
    for group_name, matcher, members in groups:
        inside, _ = reached_labels(instances, outputs, lambda name: "in" if matcher.search(name) else "out")
        only      = [name for name, found in inside.items() if found == {"in"}]
        print(f"group {group_name}: {members:,} registers, {len(only):,} cells that reach only them")


if __name__ == "__main__":
    main()
