#!/usr/bin/env python3
# ==========================================================================
# flop_inventory.py : flops per unit, gated and clocked at idle
# ==========================================================================

import argparse
import re
import sys

FLOP_CELLS   = re.compile(r"^(SDFH|DFFASRHQN|DFFHQN)")
GATE_CELLS   = re.compile(r"^ICG")
BUFFER_CELLS = re.compile(r"^(BUF|HB|INV)")
TIE_CELLS    = re.compile(r"^TIE(HI|LO)")
SPARE_NAMES  = re.compile(r"^spare_")
CLOCK_PORTS  = ("core_clk", "chan_clk")

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SAIF_NET = re.compile(r"^\s*\((\S+)\s+\(T0 \d+\)\s*\(T1 \d+\).*\(TC (\d+)\)\)\s*$")

# Rows of the specification's table, in its order
UNITS = [
    ("u_cmd_ingress",    "``cmd_ingress``"),
    ("u_die_decoder",    "``die_decoder``"),
    ("u_config_regs",    "``config_regs``"),
    ("u_window_engine",  "``window_engine``"),
    ("u_slot_store",     "``slot_store``"),
    ("u_dispatcher",     "``dispatcher``"),
    ("u_chan_queue",     "``chan_queue`` (8)"),
    ("u_done_fifo",      "``done_fifo`` (8)"),
    ("u_cpl",            "``cpl_unit`` (2)"),
    ("u_parent_counter", "``parent_counter``"),
    ("u_cpl_egress",     "``cpl_egress``"),
    ("synchronizers",    "synchronizers"),
]
RESET_SYNCHRONIZERS = ("u_core_reset", "u_chan_reset", "u_chan_core_reset", "u_core_chan_reset")


def fail(message):
    print(f"flop_inventory: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if parts[0] in RESET_SYNCHRONIZERS or any(part.endswith("_sync") for part in parts[:-1]):
        return "synchronizers"
    if parts[0] == "g_channel" and len(parts) > 1:
        return parts[1]
    if parts[0] in ("u_cpl_north", "u_cpl_south"):
        return "u_cpl"
    return parts[0]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    instances = {}
    drivers   = {}
    tie_nets  = set()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        if GATE_CELLS.match(master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
        elif BUFFER_CELLS.match(master) and "Y" in pins:
            drivers[pins["Y"]] = name
        elif TIE_CELLS.match(master):
            tie_nets.update(pins.values())
    if not instances:
        fail(f"{path} holds no instance")
    return instances, drivers, tie_nets


# Net toggles in the idle window, from the design's own scope
def read_idle_toggles(path, scope):
    toggles = {}
    stack   = []
    target  = scope.split("/")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                stack.append("(NET")
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif stack[:-1] == target and stack[-1] == "(NET":
                match = SAIF_NET.match(line)
                if match:
                    toggles[match.group(1).replace("\\", "")] = int(match.group(2))
    if not toggles:
        fail(f"{path} has no net under {scope}")
    return toggles


def clock_source(net, instances, drivers):
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen or net not in drivers:
            return None, net
        seen.add(net)
        master, pins = instances[drivers[net]]
        if GATE_CELLS.match(master):
            return drivers[net], net
        net = pins.get("A", "")
    return "", net


def main():
    parser = argparse.ArgumentParser(description="flop inventory of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("idle_activity")
    parser.add_argument("--scope", default="TOP/smolyan_mps_tb/dut")
    arguments = parser.parse_args()

    instances, drivers, tie_nets = read_netlist(arguments.netlist)
    toggles = read_idle_toggles(arguments.idle_activity, arguments.scope)

    # Each flop by unit, gate and idle clock
    # Spare flops are counted apart: clock pin tied low, or on the tree
    # once a change has used them.
    rows       = {unit: [0, 0, 0, 0] for unit, _ in UNITS}
    spares     = [0, 0, 0]
    unresolved = []
    unknown    = []
    for name, (master, pins) in instances.items():
        if not FLOP_CELLS.match(master):
            continue
        if SPARE_NAMES.match(name):
            spares[0] += 1
            if pins.get("CLK", "") in tie_nets:
                spares[1] += 1
                continue
            gate, _ = clock_source(pins.get("CLK", ""), instances, drivers)
            if gate is None or pins["CLK"] not in toggles:
                unresolved.append(name)
                continue
            spares[2] += toggles[pins["CLK"]] > 0
            continue
        unit = unit_of(name)
        if unit not in rows:
            unknown.append(name)
            continue
        gate, _ = clock_source(pins.get("CLK", ""), instances, drivers)
        if gate is None:
            unresolved.append(name)
            continue
        clock_net = pins["CLK"]
        if clock_net not in toggles:
            fail(f"clock net {clock_net} of {name} has no activity in {arguments.idle_activity}")
        row = rows[unit]
        row[0] += 1
        row[1 if gate else 2] += 1
        row[3] += toggles[clock_net] > 0
    if unknown or unresolved:
        fail(f"{len(unknown)} flops of no unit {unknown[:3]}, {len(unresolved)} with no clock source {unresolved[:3]}")

    # Table as the specification holds it
    rule = "====================  ==========  ==========  ==========  ================"
    print(rule)
    print(f"{'Unit':<20}  {'Flops':<10}  {'Gated':<10}  {'Ungated':<10}  Clocked at idle")
    print(rule)
    total = [0, 0, 0, 0]
    for unit, label in UNITS:
        row   = rows[unit]
        total = [a + b for a, b in zip(total, row)]
        print(f"{label:<20}  " + "  ".join(f"{value:<10,}" for value in row[:3]) + f"  {row[3]:,}")
    print(f"{'total':<20}  " + "  ".join(f"{value:<10,}" for value in total[:3]) + f"  {total[3]:,}")
    print(rule)

    print(f"spare flops: {spares[0]:,}, {spares[1]:,} with the clock pin tied low, "
          f"{spares[0] - spares[1]:,} on the tree, {spares[2]:,} of them clocked at idle")

    share = 100.0 * total[3] / total[0]
    with_spares = 100.0 * (total[3] + spares[2]) / (total[0] + spares[0])
    print(f"clocked at idle: {total[3]:,} of {total[0]:,} flops, {share:.1f}%, "
          f"{'under' if share < 10.0 else 'not under'} 10%; "
          f"with the spare flops {total[3] + spares[2]:,} of {total[0] + spares[0]:,}, {with_spares:.1f}%")


if __name__ == "__main__":
    main()
