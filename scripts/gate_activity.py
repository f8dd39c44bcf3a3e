#!/usr/bin/env python3
# ==========================================================================
# gate_activity.py : clock edges against data changes per clock gate
# ==========================================================================

import argparse
import sys

from flop_inventory import FLOP_CELLS, clock_source, read_idle_toggles, read_netlist, unit_of

OUTPUT_PINS = ("QN", "Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("--scope", default="TOP/smolyan_mps_tb/dut")
    parser.add_argument("--top", type=int, default=40)
    arguments = parser.parse_args()

    instances, drivers = read_netlist(arguments.netlist)
    toggles = read_idle_toggles(arguments.activity, arguments.scope)

    # Flops by clock gate, with their clock edges and output changes
    gates = {}
    for name, (master, pins) in instances.items():
        if not FLOP_CELLS.match(master):
            continue
        gate, _ = clock_source(pins.get("CLK", ""), instances, drivers)
        if gate is None:
            print(f"gate_activity: no clock source for {name}", file=sys.stderr)
            sys.exit(1)
        output = next((pins[pin] for pin in OUTPUT_PINS if pin in pins), None)
        if output is None or output not in toggles or pins["CLK"] not in toggles:
            print(f"gate_activity: no activity for {name}", file=sys.stderr)
            sys.exit(1)
        key = gate if gate else "(ungated)"
        entry = gates.setdefault(key, {"flops": 0, "edges": 0, "changes": 0, "unit": unit_of(name)})
        entry["flops"]   += 1
        entry["edges"]   += toggles[pins["CLK"]] // 2
        entry["changes"] += toggles[output]

    total_edges   = sum(entry["edges"] for entry in gates.values())
    total_changes = sum(entry["changes"] for entry in gates.values())
    print(f"{len(gates)} clock sources, {total_edges:,} flop clock edges, {total_changes:,} output changes, "
          f"{100.0 * total_changes / max(1, total_edges):.1f}% of edges change a flop")
    print()
    print(f"{'gate':64} {'unit':18} {'flops':>6} {'edges/flop':>10} {'changes':>9} {'useful':>7} {'edge share':>10}")
    order = sorted(gates.items(), key=lambda item: -(item[1]["edges"] - item[1]["changes"]))
    for gate, entry in order[:arguments.top]:
        per_flop = entry["edges"] / entry["flops"]
        useful   = 100.0 * entry["changes"] / max(1, entry["edges"])
        print(f"{gate[:64]:64} {entry['unit'][:18]:18} {entry['flops']:6} {per_flop:10.1f} {entry['changes']:9,} "
              f"{useful:6.1f}% {100.0 * entry['edges'] / total_edges:9.1f}%")

    # By unit
    print()
    units = {}
    for entry in gates.values():
        row = units.setdefault(entry["unit"], [0, 0, 0])
        row[0] += entry["flops"]
        row[1] += entry["edges"]
        row[2] += entry["changes"]
    print(f"{'unit':24} {'flops':>7} {'edges':>11} {'changes':>10} {'useful':>7} {'edge share':>10}")
    for unit, (flops, edges, changes) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:24} {flops:7} {edges:11,} {changes:10,} {100.0 * changes / max(1, edges):6.1f}% "
              f"{100.0 * edges / total_edges:9.1f}%")


if __name__ == "__main__":
    main()
