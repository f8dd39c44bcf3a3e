# ==========================================================================
# gates_to_enables.py : proof model with clock gates as register enables
# ==========================================================================

# Run inside the open synthesis tool: yosys -y gates_to_enables.py, with
# the settings in the environment. The proof has one clock, so each
# register behind a chain of clock gates becomes a register on the root
# clock whose enable is the AND of the chain's enables. An ICG passes an
# edge exactly when its enable (or test enable) is high before the edge,
# which is what a clock enable does.

import os
import sys

from pyosys import libyosys as ys

top = os.environ["PROOF_TOP"]
files = os.environ["PROOF_FILES"].split()
parameters = os.environ.get("PROOF_PARAMETERS", "").split()
output = os.environ["PROOF_MODEL"]
unchecked = os.environ.get("PROOF_UNCHECKED", "").split()


def fail(message):
    print(f"ERROR gates_to_enables: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Read and flatten
# --------------------------------------------------------------------------
design = ys.Design()
options = " ".join(f"-G {parameter}" for parameter in parameters)
ys.run_pass(f"read_slang --top {top} {options} {' '.join(files)}", design)
ys.run_pass(f"hierarchy -top {top}", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)

module = design.top_module()
if module is None or module.name.str() != "\\" + top:
    fail(f"no top module {top}")

# The units' own assertions hold only for the block's inputs, not for
# the free inputs of the proof.
removed = 0
for cell in list(module.cells_.values()):
    if cell.type.str() in ("$check", "$assert", "$assume", "$cover"):
        source = cell.get_src_attribute()
        if any(os.path.basename(name) in source for name in unchecked):
            module.remove(cell)
            removed += 1
checks = sum(1 for cell in module.cells_.values() if cell.type.str() in ("$check", "$assert", "$assume"))
print(f"gates_to_enables: {removed} assertions of the units left out, {checks} properties kept")
if checks == 0:
    fail("no property is left")

# Bits joined by the module's connections share one name
joined = {}


def name_of(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def root_of(key):
    while joined.get(key, key) != key:
        key = joined[key]
    return key


for left, right in module.connections():
    for left_bit, right_bit in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        a = root_of(name_of(left_bit))
        b = root_of(name_of(right_bit))
        if a != b:
            joined[a] = b


def net(signal):
    bits = signal.to_sigbit_vector()
    if len(bits) != 1:
        fail("a clock or enable pin is not one bit wide")
    return root_of(name_of(bits[0]))


clock_ports = [wire for wire in module.wires_.values() if wire.port_input and wire.name.str() == "\\clk"]
if len(clock_ports) != 1:
    fail("the top has no input clk")
root_clock = net(ys.SigSpec(clock_ports[0]))

# --------------------------------------------------------------------------
# Gate chains
# --------------------------------------------------------------------------
gates = {}
for cell in module.cells_.values():
    if cell.type.str() == "\\clock_gate":
        gates[net(cell.getPort(ys.IdString("\\gated_clk")))] = cell
if not gates:
    fail("no clock gate found")

enable_of_gate = {}


def gate_enable(cell):
    key = cell.name.str()
    if key not in enable_of_gate:
        enable = cell.getPort(ys.IdString("\\enable"))
        test_enable = cell.getPort(ys.IdString("\\test_enable"))
        wire = module.addWire(ys.IdString(f"$gate_enable${len(enable_of_gate)}"), 1)
        module.addOr(ys.IdString(f"$gate_or${len(enable_of_gate)}"), enable, test_enable, ys.SigSpec(wire))
        enable_of_gate[key] = ys.SigSpec(wire)
    return enable_of_gate[key]


flip_flops = 0
gated_flip_flops = 0
and_count = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind in ("$dlatch", "$adlatch", "$dlatchsr", "$sr", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
        fail(f"{cell.name.str()} is a {kind}, which the model does not take")
    if kind not in ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce"):
        continue
    flip_flops += 1
    if cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
        fail(f"{cell.name.str()} is clocked on the falling edge")
    bit = net(cell.getPort(ys.IdString("\\CLK")))
    terms = []
    while bit in gates:
        gate = gates[bit]
        terms.append(gate_enable(gate))
        bit = net(gate.getPort(ys.IdString("\\clk")))
    if bit != root_clock:
        fail(f"{cell.name.str()} is clocked by a signal other than clk")
    if not terms:
        continue
    gated_flip_flops += 1

    # An enable the register already has joins the chain
    if kind in ("$dffe", "$adffe", "$sdffe", "$sdffce"):
        own = cell.getPort(ys.IdString("\\EN"))
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 1:
            wire = module.addWire(ys.IdString(f"$own_enable${and_count}"), 1)
            module.addNot(ys.IdString(f"$own_not${and_count}"), own, ys.SigSpec(wire))
            own = ys.SigSpec(wire)
        terms.append(own)
    enable = terms[0]
    for term in terms[1:]:
        wire = module.addWire(ys.IdString(f"$chain_enable${and_count}"), 1)
        module.addAnd(ys.IdString(f"$chain_and${and_count}"), enable, term, ys.SigSpec(wire))
        enable = ys.SigSpec(wire)
        and_count += 1

    new_kind = {"$dff": "$dffe", "$adff": "$adffe", "$sdff": "$sdffe"}.get(kind, kind)
    cell.type = ys.IdString(new_kind)
    cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(clock_ports[0]))
    cell.setPort(ys.IdString("\\EN"), enable)
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))

for gate in gates.values():
    module.remove(gate)

# --------------------------------------------------------------------------
# Check and write
# --------------------------------------------------------------------------
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
for cell in module.cells_.values():
    if cell.type.str() == "\\clock_gate":
        fail("a clock gate is left in the model")
print(f"gates_to_enables: {len(gates)} clock gates, {flip_flops} flip-flops, {gated_flip_flops} of them behind a gate")
ys.run_pass(f"write_rtlil {output}", design)
