#!/usr/bin/env python3
# ==========================================================================
# spare_taps.py : logic taps of a metal-only change, found by function
# ==========================================================================
#
# A metal-only change (eco/NAME/spares.txt) names some of its inputs by
# function, as logic taps: the net in an endpoint's fan-in cone whose
# function of the command port's bits equals an expression. Synthesis
# gives such nets no stable name, so this script simulates the cone of
# the released netlist over biased random descriptors and names every
# net whose values equal the expression's. The other register inputs of
# the cone take random values, so that a net that depends on them too
# does not match. The match is no proof: the sign-off equivalence checks
# prove the patched layout against the patched RTL.
#
# Output, one line a tap: "tap NAME net NET [NET ...]", every net that
# matched, for the layout stage to take the nearest. The script exits 1
# on a tap that matches no net or on anything that it cannot read.

import argparse
import os
import random
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

PATTERNS = 8192


def fail(message):
    print(f"spare_taps: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

def normalized(path, out):
    """The router's netlist written one pin a line, as eco_cones reads it."""
    pending = ""
    for line in open(path):
        if line.lstrip().startswith("assign "):
            continue
        if pending:
            pending += " " + line.strip()
            if pending.count("(") > pending.count(")"):
                continue
            line, pending = "    " + pending + "\n", ""
        match = re.match(r"^(\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*)\((\..*)$", line)
        if match and not line.lstrip().startswith(("module", "input", "output", "wire")):
            out.write(match.group(1) + "(\n")
            line = "    " + match.group(2) + "\n"
        text = line.strip()
        if text.startswith(".") and text.count("(") > text.count(")"):
            pending = text
            continue
        if text.startswith(".") and text.endswith("));"):
            out.write("    " + text[:-2] + "\n);\n")
        else:
            out.write(line)


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

MASK = (1 << PATTERNS) - 1


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return MASK ^ evaluate(tree[1], values)
    result = MASK if kind == "and" else 0
    for sub in tree[1:]:
        if kind == "and":
            result &= evaluate(sub, values)
        else:
            result |= evaluate(sub, values)
    return result


def descriptors(seed):
    """Descriptors biased toward the configuration fields' edges."""
    generator = random.Random(seed)
    edges = [0, 1, 2, 3, 4, 5, 8, 15, 16, 17, 255, 256, 0x8000, 0xFFFF]
    found = []
    for _ in range(PATTERNS):
        kind = generator.choice([0, 1, 1, 1, 2, 3])
        select = generator.randrange(8)
        roll = generator.random()
        index = 0 if roll < 0.4 else generator.randrange(8) if roll < 0.7 else generator.randrange(64)
        value = generator.choice(edges) if generator.random() < 0.6 else generator.randrange(1 << 16)
        if generator.random() < 0.2:
            value |= 1 << generator.randrange(16)
        found.append((kind << 126) | (select << 123) | (index << 117) | (generator.getrandbits(101) << 16) | value)
    return found


class Bits:
    """cmd_data of one descriptor, as the expressions read it."""

    def __init__(self, data):
        self.data = data

    def __getitem__(self, index):
        return (self.data >> index) & 1


def fields(data):
    select = (data >> 123) & 7
    index = (data >> 117) & 63
    value = data & 0xFFFF
    legal_1_3 = ((select == 0 and index < 4 and value < 256) or (select == 1 and 1 <= value <= 4) or
                 (select == 2 and index < 8 and 4 <= value <= 16))
    return {"d": Bits(data), "select": select, "index": index, "value": value, "legal_1_3": legal_1_3}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="released final netlist")
    parser.add_argument("--patch", required=True, help="the change's spares.txt")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    taps = []
    for number, line in enumerate(open(arguments.patch), 1):
        words = line.split()
        if len(words) >= 3 and words[0] == "tap" and words[2] == "logic":
            match = re.match(r'^\s*tap\s+(\S+)\s+logic\s+(\S+)\s+(\S+)\s+"([^"]+)"\s*$', line)
            if not match:
                fail(f"{arguments.patch} line {number}: unread logic tap")
            taps.append(match.groups())
    if not taps:
        fail(f"{arguments.patch}: no logic tap")

    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
        normalized(arguments.netlist, handle)
        flat = handle.name
    try:
        netlist = eco_cones.Netlist(flat, eco_cones.read_directions(arguments.lef))
    finally:
        os.unlink(flat)
    functions = eco_cones.read_functions(arguments.lib)

    patterns = descriptors(1)
    port_bits = {}
    for bit in range(128):
        word = 0
        for position, data in enumerate(patterns):
            if (data >> bit) & 1:
                word |= 1 << position
        port_bits[f"cmd_data[{bit}]"] = word
    others = random.Random(2)
    other_bits = {}

    def source(kind, name, pin):
        if kind == "port" and name in port_bits:
            return port_bits[name]
        key = (name, pin)
        if key not in other_bits:
            other_bits[key] = others.getrandbits(PATTERNS)
        return other_bits[key]

    lines = []
    for name, instance, pin, expression in taps:
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            fail(f"tap {name}: no pin {instance}/{pin} in {arguments.netlist}")
        end = netlist.cells[instance][1][pin]
        target = 0
        for position, data in enumerate(patterns):
            try:
                if eval(expression, {"__builtins__": {}}, fields(data)):
                    target |= 1 << position
            except Exception as error:  # an unreadable expression is a fault of the patch file
                fail(f"tap {name}: expression {expression!r}: {error}")
        if target in (0, MASK):
            fail(f"tap {name}: the patterns never change {expression!r}")
        cone = netlist.cone([end])
        nets = {end}
        for cell in cone:
            nets.update(netlist.cells[cell][1].values())
        values = {}
        for net in sorted(nets):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    values[current] = 0
                    stack.pop()
                    continue
                kind, cell, cell_pin = driver
                if kind == "port" or netlist.boundary(cell):
                    values[current] = source(kind, cell, cell_pin)
                    stack.pop()
                    continue
                master, pins = netlist.cells[cell]
                inputs = {p: n for p, n in pins.items() if p not in netlist.outputs_of[cell]}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = functions.get(master, {}).get(cell_pin)
                if function is None:
                    fail(f"no function of {master}/{cell_pin}")
                values[current] = evaluate(function, {p: values[n] for p, n in inputs.items()})
                stack.pop()
        matches = sorted(net for net in nets if values[net] == target)
        if not matches:
            fail(f"tap {name}: no net in the cone of {instance}/{pin} ({len(cone)} cells) has {expression!r}")
        print(f"tap {name}: {len(matches)} of {len(nets)} nets in the cone of {instance}/{pin} match: {' '.join(matches)}")
        lines.append(f"tap {name} net {' '.join(matches)}")

    with open(arguments.out, "w") as handle:
        handle.write("# generated by scripts/spare_taps.py from " + os.path.basename(arguments.patch) + "\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
