#!/usr/bin/env python3
# ==========================================================================
# gate_lead_compare.py : gate lead methods against post-CTS slack
# ==========================================================================

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"gate_lead_compare: {path} line {number} not understood")
                pin, kind, gated, slack = fields
                slacks[pin] = (kind, gated == "1", float(slack))
    except OSError as error:
        sys.exit(f"gate_lead_compare: {path}: {error.strerror}")
    if not slacks:
        sys.exit(f"gate_lead_compare: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="ideal-clock slack with and without the lead on gated registers")
    parser.add_argument("--registers", required=True, help="slacks with the lead carried to the registers")
    parser.add_argument("--gates", required=True, help="slacks with the lead at the gates only")
    parser.add_argument("--tree", required=True, help="slacks with the clock tree propagated")
    parser.add_argument("--limits", type=float, nargs="+", default=[100.0, 200.0])
    args = parser.parse_args()

    methods = [("lead to registers", read_slacks(args.registers)), ("lead at gates only", read_slacks(args.gates))]
    tree = read_slacks(args.tree)
    for name, slacks in methods:
        if set(slacks) != set(tree):
            sys.exit(f"gate_lead_compare: the endpoints of '{name}' differ from those of the tree")

    # Data pins only: scan inputs and enables of the flops are left out
    print(f"{'endpoints':38} {'count':>6}  {'method':20} {'mean':>7} {'median':>7} {'mean abs':>8}")
    for kind in ("data", "enable"):
        for limit in args.limits:
            pins = [pin for pin, (pin_kind, _, slack) in tree.items()
                    if pin_kind == kind and slack < limit and not pin.endswith(("/SI", "/SE"))]
            label = f"{kind} pins, post-CTS slack < {limit:g} ps"
            if not pins:
                print(f"{label:38} {0:6}")
                continue
            for name, slacks in methods:
                errors = [slacks[pin][2] - tree[pin][2] for pin in pins]
                print(f"{label:38} {len(pins):6}  {name:20} {statistics.mean(errors):7.1f} "
                      f"{statistics.median(errors):7.1f} {statistics.mean(map(abs, errors)):8.1f}")

    for name, slacks in methods + [("post-CTS", tree)]:
        pin, (_, _, slack) = min(slacks.items(), key=lambda item: item[1][2])
        print(f"worst {name:20} {slack:8.1f} ps  {pin}")


if __name__ == "__main__":
    main()
