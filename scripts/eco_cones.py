#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : the logic that a functional ECO puts into the database
# ==========================================================================
#
# Compares the synthesized netlist of the released RTL with that of the
# patched RTL, endpoint by endpoint, and writes the edit list that the
# ECO stage (flow/stages/eco_patch.tcl) applies to the released layout.
#
# Endpoints are the inputs of registers, clock gates and macros and the
# output ports. Each endpoint's fan-in cone, up to registers, clock gates,
# macros and input ports, is first reduced to a structural signature:
# cell type, pin and the signatures of its inputs, with sources named by
# instance and pin. Synthesis restructures much of an unchanged design,
# so the endpoints whose signatures differ are then compared by function:
# a miter of both cones over the same sources, swept by SAT with the
# open ABC tool, proves most of them equal. An endpoint that it does not
# prove equal, or that only the patched netlist has, is changed; its
# whole cone is copied from the patched netlist under new names, and only
# the sources are shared with the layout. Registers keep their names in
# both netlists, so that the layout finds them by name.
#
# Edit list, one record a line (names as the layout spells them):
#   cell    NAME MASTER                  a new combinational cell
#   pin     NAME PIN NET                 connection of a new cell
#   source  NET KIND INSTANCE PIN        a new net's driver in the layout:
#                                        KIND inst (instance and pin) or
#                                        port (INSTANCE is the port)
#   flop    NAME MASTER SIBLING          a new register, clocked and
#                                        scanned as SIBLING is
#   remove  NAME                         a register that the patch drops
#   rewire  INSTANCE PIN NET             an endpoint moved to a new net
#   output  PORT NET                     an output port moved to a new net
#
# A summary goes to standard output; the script exits 1 on anything that
# it cannot read or pair.

import argparse
import collections
import gzip
import io
import os
import pathlib
import subprocess
import re
import sys

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF)")
CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN_LINE = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)\s*,?\s*$")
PORT_LINE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    """A name as the layout spells it: no escape, no trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# --------------------------------------------------------------------------
# Pin directions from the LEF views
# --------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        macro = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        fail("no cell read from the LEF views")
    return directions


# --------------------------------------------------------------------------
# Cell functions from the Liberty views
# --------------------------------------------------------------------------

def parse_function(text):
    """A Liberty function (!, *, +, parentheses, 0, 1) as a nested tuple."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(text)
        return ("pin", token)

    def conjunction():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def read_functions(lib_files):
    """Output pin functions of the combinational cells."""
    functions = collections.defaultdict(dict)
    cell = pin = None
    for path in lib_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    try:
                        functions[cell][pin] = parse_function(match.group(1))
                    except (ValueError, IndexError):
                        fail(f"{path}: {cell}/{pin}: function {match.group(1)} is not read")
    if not functions:
        fail("no cell function read from the Liberty views")
    return functions


def blif_nodes(tree, operand, output, fresh, out):
    """BLIF covers that compute a function tree into the node named output."""
    kind = tree[0]
    if kind == "pin":
        out.write(f".names {operand(tree[1])} {output}\n1 1\n")
        return
    if kind == "const":
        out.write(f".names {output}\n" + ("1\n" if tree[1] else ""))
        return
    inputs = []
    for sub in tree[1:]:
        if sub[0] == "pin":
            inputs.append(operand(sub[1]))
        else:
            node = fresh()
            blif_nodes(sub, operand, node, fresh, out)
            inputs.append(node)
    if kind == "not":
        out.write(f".names {inputs[0]} {output}\n0 1\n")
    elif kind == "and":
        out.write(f".names {' '.join(inputs)} {output}\n{'1' * len(inputs)} 1\n")
    else:
        out.write(f".names {' '.join(inputs)} {output}\n")
        for index in range(len(inputs)):
            out.write("-" * index + "1" + "-" * (len(inputs) - index - 1) + " 1\n")


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}                       # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                      # net -> (kind, cell or port, pin)
        self.loads = collections.defaultdict(list)
        self.outputs_of = collections.defaultdict(set)   # cell -> its output pins
        self.read(path, directions)

    def read(self, path, directions):
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is None:
                    match = PORT_LINE.match(line)
                    if match:
                        kind, high, low, name = match.groups()
                        bits = [name] if high is None else \
                            [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                        (self.inputs if kind == "input" else self.outputs).update(bits)
                        continue
                    if line.lstrip().startswith("assign "):
                        fail(f"{path}: assign statements are not read: {line.strip()}")
                    match = CELL_LINE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        cell = (match.group(1), clean(match.group(2)), {})
                    continue
                if line.strip() == ");":
                    master, name, pins = cell
                    self.cells[name] = (master, pins)
                    cell = None
                    continue
                match = PIN_LINE.match(line)
                if not match:
                    fail(f"{path}: unread line in {cell[1]}: {line.strip()}")
                pin, connection = match.groups()
                connection = connection.strip()
                if connection.startswith("{"):
                    nets = [clean(net) for net in connection.strip("{} ").split(",")]
                    width = len(nets)
                    for index, net in enumerate(nets):
                        cell[2][f"{pin}[{width - 1 - index}]"] = net
                elif connection:
                    cell[2][pin] = clean(connection)
        if cell is not None:
            fail(f"{path}: the netlist ends inside {cell[1]}")
        for port in self.inputs:
            self.driver[port] = ("port", port, None)
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                fail(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin, directions[master].get(pin.split("[")[0]))
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                    self.outputs_of[name].add(pin)
                else:
                    self.loads[net].append((name, pin))

    def boundary(self, name):
        return BOUNDARY.match(self.cells[name][0]) is not None

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if not BOUNDARY.match(master):
                continue
            for pin, net in pins.items():
                if self.driver.get(net, (None, name, pin))[1:] != (name, pin):
                    points[(name, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def signatures(self):
        """Structural signature of every net, computed without recursion."""
        signature = {}
        for net in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            if net in signature:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signature:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    signature[current] = ("open", current)
                    stack.pop()
                    continue
                kind, name, pin = source
                if kind == "port" or self.boundary(name):
                    signature[current] = (kind, name, pin)
                    stack.pop()
                    continue
                master, pins = self.cells[name]
                inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs_of[name])
                waiting = [n for _, n in inputs if n not in signature]
                if waiting:
                    stack.extend(waiting)
                    continue
                signature[current] = hash((master, pin, tuple((p, signature[n]) for p, n in inputs)))
                stack.pop()
        return signature

    def define(self, nets, functions, tag, source_name, out):
        """BLIF nodes of the given nets and their cones; returns net -> node."""
        node = {}
        count = [0]

        def fresh():
            count[0] += 1
            return f"{tag}t{count[0]}"

        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in node:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    fail(f"{self.path}: net {current} has no driver")
                kind, name, pin = source
                if kind == "port" or self.boundary(name):
                    node[current] = source_name((kind, name, pin))
                    stack.pop()
                    continue
                master, pins = self.cells[name]
                inputs = {p: n for p, n in pins.items() if p not in self.outputs_of[name]}
                waiting = [n for n in inputs.values() if n not in node]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = functions.get(master, {}).get(pin)
                if function is None:
                    fail(f"no function of {master}/{pin}")
                symbol = fresh()
                blif_nodes(function, lambda p: node[inputs[p]], symbol, fresh, out)
                node[current] = symbol
                stack.pop()
        return node

    def cone(self, nets):
        """Combinational cells behind the given nets, up to the boundary."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port" or self.boundary(source[1]):
                continue
            name = source[1]
            if name in cells:
                continue
            cells.add(name)
            for pin, input_net in self.cells[name][1].items():
                if pin not in self.outputs_of[name]:
                    stack.append(input_net)
        return cells


# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

def read_constant_outputs(path):
    """Each output of a swept miter: '0' if it is the constant 0, else '-'."""
    text = open(path).read().replace("\\\n", " ")
    outputs = []
    covers = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".outputs":
            outputs.extend(words[1:])
        elif words[0] == ".names":
            current = words[-1]
            covers[current] = (words[1:-1], [])
        elif not words[0].startswith(".") and current is not None:
            covers[current][1].append(line.strip())
        else:
            current = None
    result = {}
    for name in outputs:
        inputs, rows = covers.get(name, (None, None))
        # A cover with no input is a constant: no row or the row "0" is 0
        result[name] = "0" if inputs == [] and rows in ([], ["0"]) else "-"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty views of the standard cells")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--edits", required=True, help="edit list to write")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)

    base_registers = {n for n in base.cells if base.boundary(n)}
    patched_registers = {n for n in patched.cells if patched.boundary(n)}
    added_registers = sorted(patched_registers - base_registers)
    removed_registers = sorted(base_registers - patched_registers)
    for name in added_registers:
        if not REGISTER.match(patched.cells[name][0]):
            fail(f"new boundary cell {name} ({patched.cells[name][0]}) is not a register")
    if base.inputs != patched.inputs or base.outputs != patched.outputs:
        fail("the ports differ between the netlists")

    base_signature = base.signatures()
    patched_signature = patched.signatures()
    base_points = base.endpoints()
    patched_points = patched.endpoints()

    # Endpoints whose structure differs are compared by function: a miter
    # of the two cones over the same sources, one output for each
    # endpoint, is swept by SAT (functional reduction). An output proved
    # constant 0 leaves its endpoint alone; every other output, different
    # or undecided, makes the endpoint changed, so that an undecided one
    # only makes the patch larger.
    changed = []
    candidates = []
    for point, net in sorted(patched_points.items()):
        if point not in base_points:
            if point[0] not in added_registers:
                fail(f"endpoint {point} is new but its cell is not")
            changed.append(point)
        elif patched_signature[net] != base_signature[base_points[point]]:
            candidates.append(point)

    functions = read_functions(args.lib)
    source_names = {}

    def source_name(key):
        if key not in source_names:
            source_names[key] = f"s{len(source_names)}"
        return source_names[key]

    work = pathlib.Path(args.edits).with_suffix(".miter")
    work.mkdir(exist_ok=True)
    body = io.StringIO()
    patched_nodes = patched.define([patched_points[p] for p in candidates], functions, "p", source_name, body)
    base_nodes = base.define([base_points[p] for p in candidates], functions, "b", source_name, body)
    with open(work / "miter.blif", "w") as out:
        out.write(".model miter\n.inputs " + " ".join(source_names.values()) + "\n")
        out.write(".outputs " + " ".join(f"d{i}" for i in range(len(candidates))) + "\n")
        out.write(body.getvalue())
        for index, point in enumerate(candidates):
            out.write(f".names {patched_nodes[patched_points[point]]} {base_nodes[base_points[point]]} d{index}\n"
                      "10 1\n01 1\n")
        out.write(".end\n")
    script = f"read_blif {work / 'miter.blif'}; strash; &get -n; &fraig -x -v; &put; write_blif {work / 'swept.blif'}"
    try:
        solver = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the miter was not swept: {error}")
    (work / "sweep.log").write_text(solver.stdout + solver.stderr)
    if solver.returncode != 0 or not (work / "swept.blif").exists():
        fail(f"the miter was not swept (exit {solver.returncode}), see {work / 'sweep.log'}")
    constant = read_constant_outputs(work / "swept.blif")
    for index, point in enumerate(candidates):
        if constant.get(f"d{index}") is None:
            fail(f"output d{index} is missing from {work / 'swept.blif'}")
        if constant[f"d{index}"] != "0":
            changed.append(point)
    changed.sort()

    # Clock pins of new registers are taken from a sibling, not copied
    clock_pins = {(name, "CLK") for name in added_registers}
    copied_points = [p for p in changed if p not in clock_pins]
    cone_cells = patched.cone(patched_points[p] for p in copied_points)

    # Nets: copied cone nets get new names; source nets keep the layout's
    def new_name(name):
        return args.prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")

    net_names = {}
    sources = {}
    for name in sorted(cone_cells):
        for pin, net in patched.cells[name][1].items():
            if net in net_names:
                continue
            net_names[net] = new_name("net_" + net)
            driver = patched.driver.get(net)
            if driver is None:
                fail(f"net {net} of cone cell {name} has no driver")
            if driver[0] == "port":
                sources[net] = ("port", driver[1], "-")
            elif driver[1] not in cone_cells:
                sources[net] = ("inst", driver[1], driver[2])
    for point in copied_points:
        net = patched_points[point]
        if net not in net_names:
            net_names[net] = new_name("net_" + net)
            driver = patched.driver[net]
            sources[net] = ("port", driver[1], "-") if driver[0] == "port" else ("inst", driver[1], driver[2])

    # A register that the patch adds is clocked as a register of the same
    # clock net that both netlists have, the one with the closest name
    siblings = {}
    for name in added_registers:
        clock_net = patched.cells[name][1].get("CLK")
        peers = [n for n, _ in patched.loads.get(clock_net, [])
                 if n in base_registers and REGISTER.match(patched.cells[n][0])]
        if not peers:
            fail(f"new register {name} shares its clock with no released register")
        siblings[name] = max(sorted(peers), key=lambda other: len(os.path.commonprefix([name, other])))

    with open(args.edits, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.base} and {args.patched}\n")
        for name in removed_registers:
            out.write(f"remove {name}\n")
        for name in added_registers:
            out.write(f"flop {name} {patched.cells[name][0]} {siblings[name]}\n")
        for net in sorted(sources):
            kind, instance, pin = sources[net]
            out.write(f"source {net_names[net]} {kind} {instance} {pin}\n")
        for name in sorted(cone_cells):
            out.write(f"cell {new_name(name)} {patched.cells[name][0]}\n")
            for pin, net in sorted(patched.cells[name][1].items()):
                out.write(f"pin {new_name(name)} {pin} {net_names[net]}\n")
        for point in copied_points:
            net = net_names[patched_points[point]]
            if point[0] == "port":
                out.write(f"output {point[1]} {net}\n")
            else:
                out.write(f"rewire {point[0]} {point[1]} {net}\n")

    old_cone = base.cone(base_points[p] for p in copied_points if p in base_points)
    by_module = collections.Counter(p[0].split(".")[0] for p in changed)
    print(f"base netlist: {len(base.cells)} cells; patched netlist: {len(patched.cells)} cells")
    print(f"registers added: {len(added_registers)} ({', '.join(added_registers) or 'none'})")
    print(f"registers removed: {len(removed_registers)} ({', '.join(removed_registers) or 'none'})")
    print(f"endpoints of another structure: {len(candidates)}, compared by function in a swept miter")
    print(f"changed endpoints: {len(changed)} ({', '.join(f'{m} {c}' for m, c in sorted(by_module.items()))})")
    print(f"patched cones: {len(cone_cells)} cells, {len(net_names)} nets, {len(sources)} sources")
    print(f"released cones of the same endpoints: {len(old_cone)} cells")
    for point in changed:
        print(f"changed: {point[0]}/{point[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
