#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py : shift simulation through every scan chain
# ==========================================================================

import argparse
import pathlib
import random
import re
import subprocess
import sys

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_CELLS     = re.compile(r"^(BUF|HB)")
INVERT_CELLS   = re.compile(r"^INV")
SCAN_CELLS     = re.compile(r"^SDFH")
SPARE_NAMES    = re.compile(r"^spare_")
KIT_FLAVOUR    = "_ASAP7_75t_R"

# Behavioural models of the sequential cells. Non-blocking updates keep
# a zero-delay clock tree free of races between its branches.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN) QN <= 1'b1;
        else if (!SETN) QN <= 1'b0;
        else QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg open;
    always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
""",
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|[(),.;={}\[\]:]|\S")


def fail(message):
    print(f"scan_shift: {message}")
    print("SCAN FAIL")
    print("0 passed, 1 failed")
    sys.exit(1)


def clean(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            ports[clean(name.strip())] = (kind, width or "")
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        aliases[clean(left)] = clean(right)
    cells = []
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in ("input", "output", "wire", "assign", "inout", "(") or tokens[2] != "(":
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement):
            pins[pin] = clean(net.strip())
        cells.append((tokens[0], clean(tokens[1]), pins))
    return ports, aliases, cells


def trace_chains(ports, aliases, cells, count):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((master, name, pin, pins))
    port_of = {}
    for port, (kind, width) in ports.items():
        if kind == "output":
            for left, right in aliases.items():
                if left.startswith(port):
                    port_of.setdefault(root(right), set()).add(left)
            port_of.setdefault(root(port), set()).add(port)
            # A bit of a bus can be driven by a cell with no assign, as
            # when hold repair buffers an output
            bounds = re.match(r"\[(\d+):(\d+)\]", width)
            if bounds:
                low, high = sorted(int(bound) for bound in bounds.groups())
                for bit in range(low, high + 1):
                    port_of.setdefault(root(f"{port}[{bit}]"), set()).add(f"{port}[{bit}]")

    def successor(net, target, depth=0):
        for master, name, pin, pins in loads.get(net, []):
            if SCAN_CELLS.match(master) and pin == "SI":
                return ("flop", name, root(pins["QN"]), 1)
        if target in port_of.get(net, set()):
            return ("port", target, net, 0)
        # Hold repair can put a dozen buffers on a scan path from a port
        # or between two flops, so the search follows long chains.
        if depth > 48:
            return None
        for master, name, pin, pins in loads.get(net, []):
            if pin == "A" and (PASS_CELLS.match(master) or INVERT_CELLS.match(master)):
                found = successor(root(pins["Y"]), target, depth + 1)
                if found:
                    turn = 1 if INVERT_CELLS.match(master) else 0
                    return found[:3] + (found[3] + turn,)
        return None

    chains = []
    used = set()
    for index in range(count):
        target = f"scan_out[{index}]"
        net = root(f"scan_in[{index}]")
        length = 0
        inversions = 0
        while True:
            step = successor(net, target)
            if step is None:
                fail(f"chain {index} stops after {length} flops")
            kind, name, net, turns = step
            inversions += turns
            if kind == "port":
                break
            if name in used:
                fail(f"chain {index} meets {name} a second time")
            used.add(name)
            length += 1
        if length == 0:
            fail(f"chain {index} holds no flop")
        chains.append((length, inversions % 2))
    # Spare flops wait outside the chains with scan enable held low, and
    # a change that uses one stitches it in, so only they may be left out.
    scan_flops = {name for master, name, pins in cells if SCAN_CELLS.match(master)}
    outside = scan_flops - used
    strays = sorted(name for name in outside if not SPARE_NAMES.match(name))
    if strays:
        fail(f"chains hold {len(used)} of {len(scan_flops) - len(outside) + len(strays)} scan flops, "
             f"{len(strays)} left out such as {strays[:3]}")
    print(f"scan_shift: {len(used)} flops in the chains, {len(outside)} spare flops outside them, "
          f"{len(scan_flops)} scan flops in all")
    return chains


def write_models(cells, kit_dir, work):
    kit_text = "\n".join(path.read_text() for path in sorted(kit_dir.glob("asap7sc7p5t_*.v"))
                         if "_SEQ_" not in path.name)
    kit_modules = {m.group(1): m.group(0) for m in
                   re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule", kit_text, re.S)}
    models = ["`timescale 1ns/1ps"]
    for master in sorted({master for master, name, pins in cells}):
        flavour = re.search(r"_ASAP7_75t_[A-Z]+$", master)
        if PHYSICAL_CELLS.match(master):
            models.append(f"module {master};\nendmodule\n")
            continue
        kind = next((k for k in SEQUENTIAL_MODELS if re.match(k + r"x", master)), None)
        if kind:
            models.append(SEQUENTIAL_MODELS[kind].format(name=master))
            continue
        if flavour is None:
            continue
        kit_name = master[:flavour.start()] + KIT_FLAVOUR
        if kit_name not in kit_modules:
            fail(f"no model for cell {master}")
        models.append(kit_modules[kit_name].replace(kit_name, master, 1))
    path = work / "cell_models.v"
    path.write_text("\n".join(models) + "\n")
    return path


def write_bench(ports, top, chains, work, seed):
    longest = max(length for length, parity in chains)
    cycles = longest + 48
    generator = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "    reg shift_clk = 1'b0;"]
    connections = []
    for port, (kind, width) in ports.items():
        if kind == "input" and port not in ("core_clk", "chan_clk"):
            lines.append(f"    reg {width} {port} = 0;")
        elif kind == "output":
            lines.append(f"    wire {width} {port};")
        connections.append(f"        .{port}({'shift_clk' if port in ('core_clk', 'chan_clk') else port})")
    lines.append(f"    {top} dut (\n" + ",\n".join(connections) + "\n    );")
    for index, (length, parity) in enumerate(chains):
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"    reg [0:{cycles - 1}] stream_{index} = {cycles}'b{bits};")
    lines.append(f"    integer errors [0:{len(chains) - 1}];")
    lines.append("    integer cycle, total;")
    lines.append("    always #5 shift_clk = ~shift_clk;")
    lines.append("    initial begin")
    lines.append("        total = 0;")
    lines.append("        scan_en = 1'b1;")
    for name in ("core_rst_n", "chan_rst_n"):
        if name in ports:
            lines.append(f"        {name} = 1'b1;")
    for index in range(len(chains)):
        lines.append(f"        errors[{index}] = 0;")
    lines.append(f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for index in range(len(chains)):
        lines.append(f"            scan_in[{index}] = stream_{index}[cycle];")
    lines.append("            @(posedge shift_clk);")
    lines.append("            #1;")
    for index, (length, parity) in enumerate(chains):
        lines.append(f"            if (cycle >= {length - 1} && scan_out[{index}] !== "
                     f"(stream_{index}[cycle - {length - 1}] ^ 1'b{parity})) errors[{index}] = errors[{index}] + 1;")
    lines.append("        end")
    for index, (length, parity) in enumerate(chains):
        lines.append(f"        $display(\"chain {index:2d} length {length:5d} shifted {cycles - length + 1} "
                     f"bits, %0d wrong\", errors[{index}]);")
        lines.append(f"        total = total + errors[{index}];")
    lines.append("        if (total == 0) $display(\"SCAN PASS\");")
    lines.append("        else $display(\"SCAN FAIL\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("    initial begin")
    lines.append(f"        #{(cycles + 20) * 10};")
    lines.append("        $display(\"SCAN FAIL timeout\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    path = work / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="smolyan_mps")
    parser.add_argument("--kit-models", required=True, type=pathlib.Path,
                        help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="*", default=[], type=pathlib.Path)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", required=True,
                        help="command line with {files} (a file list) and {top} in it")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.kit_models, *arguments.macro_models]:
        if not path.exists():
            fail(f"{path} does not exist")
    arguments.work.mkdir(parents=True, exist_ok=True)

    ports, aliases, cells = read_netlist(arguments.netlist, arguments.top)
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"{arguments.top} has no port {port}")
    chains = trace_chains(ports, aliases, cells, arguments.chains)
    for index, (length, parity) in enumerate(chains):
        print(f"scan_shift: chain {index:2d} traced, {length} flops, {'inverting' if parity else 'non-inverting'}")

    models = write_models(cells, arguments.kit_models, arguments.work)
    bench = write_bench(ports, arguments.top, chains, arguments.work, arguments.seed)
    file_list = arguments.work / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in
                                   [models, *arguments.macro_models, arguments.netlist, bench]) + "\n")

    command = arguments.simulator.format(files=file_list.resolve(), top="scan_shift_tb")
    try:
        result = subprocess.run(command, shell=True, cwd=arguments.work, capture_output=True,
                                text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulator ran past {arguments.timeout} s")
    output = result.stdout + result.stderr
    (arguments.work / "simulation.log").write_text(output)
    for line in output.splitlines():
        if line.startswith("chain ") or line.startswith("SCAN"):
            print(line)
    if result.returncode != 0 or "SCAN PASS" not in output.splitlines():
        fail(f"the simulation did not pass (exit {result.returncode}), see {arguments.work / 'simulation.log'}")
    print(f"{len(chains)} passed, 0 failed")


if __name__ == "__main__":
    main()
