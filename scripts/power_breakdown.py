#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : standard-cell power by group and by unit
# ==========================================================================

import argparse
import csv
import re
import sys

from flop_inventory import UNITS, unit_of

FLOP_CELLS  = re.compile(r"^(SDFH|DFFASRHQN|DFFHQN)")
MACRO_CELLS = re.compile(r"^fake")
VT_SUFFIX   = re.compile(r"_ASAP7_75t_(R|L|SL)$")
COLUMNS     = ["instance", "master", "class", "upstream", "internal_w", "switching_w", "leakage_w", "total_w",
               "clock_pin_w"]

GROUPS = [
    ("clock_above", "clock buffers above the gates"),
    ("clock_below", "clock buffers below the gates"),
    ("clock_gates", "clock gates"),
    ("flop_clock",  "flop clock pins"),
    ("flop_data",   "flop data"),
    ("logic",       "logic"),
    ("leakage_R",   "leakage, RVT"),
    ("leakage_L",   "leakage, LVT"),
    ("leakage_SL",  "leakage, SLVT"),
]
CLOCK_ROOT = "clock root"


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")


def read_window(path):
    rows = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{line}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = number(row[key], f"{path}:{line}")
            row["clock_pin_w"] = number(row["clock_pin_w"], f"{path}:{line}") if row["clock_pin_w"] else None
            rows[row["instance"]] = row
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def unit_name(row):
    name = (row["instance"] if "." in row["instance"] else row["upstream"]).replace("\\", "")
    if not name:
        return CLOCK_ROOT if row["class"].startswith("buffer") else "top"
    return unit_of(name)


# Group shares of one instance's power, in watts
def split(row):
    shares  = {}
    dynamic = row["internal_w"] + row["switching_w"]
    vt      = VT_SUFFIX.search(row["master"])
    if vt is None:
        fail(f"{row['instance']}: no threshold flavour in {row['master']}")
    shares[f"leakage_{vt.group(1)}"] = row["leakage_w"]
    if row["class"] == "buffer_above":
        shares["clock_above"] = dynamic
    elif row["class"] == "buffer_below":
        shares["clock_below"] = dynamic
    elif row["class"] == "gate":
        shares["clock_gates"] = dynamic
    elif FLOP_CELLS.match(row["master"]):
        if row["clock_pin_w"] is None:
            fail(f"{row['instance']}: flop without its clock-pin figure")
        shares["flop_clock"] = row["clock_pin_w"]
        shares["flop_data"]  = dynamic - row["clock_pin_w"]
    else:
        shares["logic"] = dynamic
    return shares


def tables(rows):
    groups = {key: 0.0 for key, _ in GROUPS}
    units  = {}
    macros = 0.0
    for row in rows.values():
        if MACRO_CELLS.match(row["master"]):
            macros += row["total_w"]
            continue
        unit = unit_name(row)
        for key, value in split(row).items():
            groups[key] += value
            units.setdefault(unit, {key: 0.0 for key, _ in GROUPS})
            units[unit][key] += value
    return groups, units, macros


def unit_order(units):
    known = [key for key, _ in UNITS if key in units]
    return known + sorted(key for key in units if key not in known)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--signoff", help="instances.tsv of the sign-off power check, for the whole workload")
    arguments = parser.parse_args()

    load = read_window(arguments.load)
    idle = read_window(arguments.idle)
    if set(load) != set(idle):
        fail("the two windows name different instances")
    load_groups, load_units, load_macros = tables(load)
    idle_groups, idle_units, idle_macros = tables(idle)

    load_total = sum(load_groups.values())
    idle_total = sum(idle_groups.values())
    print("Standard-cell power by group, mW (typical corner)")
    print(f"{'group':34} {'load':>9} {'share':>7} {'idle':>9} {'share':>7}")
    for key, label in GROUPS:
        print(f"{label:34} {1e3 * load_groups[key]:9.4f} {100 * load_groups[key] / load_total:6.1f}% "
              f"{1e3 * idle_groups[key]:9.4f} {100 * idle_groups[key] / idle_total:6.1f}%")
    print(f"{'standard cells':34} {1e3 * load_total:9.4f} {'':7} {1e3 * idle_total:9.4f} "
          f"{100 * idle_total / load_total:6.1f}% of load")
    print(f"{'macros (not counted)':34} {1e3 * load_macros:9.4f} {'':7} {1e3 * idle_macros:9.4f}")
    print()

    if arguments.signoff:
        signoff_table(arguments.signoff, load)

    print("Standard-cell power by unit, mW: clock is buffers, gates and flop clock pins")
    print(f"{'unit':20} {'load':>9} {'clock':>9} {'data':>9} {'leakage':>9} {'idle':>9} {'idle clock':>10}")
    clock_keys   = ("clock_above", "clock_below", "clock_gates", "flop_clock")
    leakage_keys = ("leakage_R", "leakage_L", "leakage_SL")
    for unit in unit_order(load_units):
        row_load = load_units[unit]
        row_idle = idle_units.get(unit, {key: 0.0 for key, _ in GROUPS})
        total   = sum(row_load.values())
        clock   = sum(row_load[key] for key in clock_keys)
        leakage = sum(row_load[key] for key in leakage_keys)
        print(f"{unit:20} {1e3 * total:9.4f} {1e3 * clock:9.4f} {1e3 * (total - clock - leakage):9.4f} "
              f"{1e3 * leakage:9.4f} {1e3 * sum(row_idle.values()):9.4f} "
              f"{1e3 * sum(row_idle[key] for key in clock_keys):10.4f}")


# The sign-off check's own instance power over the whole workload, in the
# groups of the windows; its flops are not split at the clock pin.
SIGNOFF_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def signoff_table(path, classified):
    by_name = {name.replace("\\", ""): row for name, row in classified.items()}
    groups  = {"clock_above": 0.0, "clock_below": 0.0, "clock_gates": 0.0, "flops": 0.0, "logic": 0.0,
               "leakage_R": 0.0, "leakage_L": 0.0, "leakage_SL": 0.0}
    macros  = 0.0
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != SIGNOFF_COLUMNS:
            fail(f"{path}: unexpected header")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(SIGNOFF_COLUMNS):
                fail(f"{path}:{line}: {len(fields)} fields")
            name, master = fields[0], fields[1]
            internal, switching, leakage, total = (number(value, f"{path}:{line}") for value in fields[2:])
            if MACRO_CELLS.match(master):
                macros += total
                continue
            row = by_name.get(name)
            if row is None or row["master"] != master:
                fail(f"{path}:{line}: {name} ({master}) is not in the windows' layout")
            vt = VT_SUFFIX.search(master)
            if vt is None:
                fail(f"{name}: no threshold flavour in {master}")
            groups[f"leakage_{vt.group(1)}"] += leakage
            if row["class"] == "buffer_above":
                key = "clock_above"
            elif row["class"] == "buffer_below":
                key = "clock_below"
            elif row["class"] == "gate":
                key = "clock_gates"
            elif FLOP_CELLS.match(master):
                key = "flops"
            else:
                key = "logic"
            groups[key] += internal + switching
    labels = {"clock_above": "clock buffers above the gates", "clock_below": "clock buffers below the gates",
              "clock_gates": "clock gates", "flops": "flops, clock pins and data", "logic": "logic",
              "leakage_R": "leakage, RVT", "leakage_L": "leakage, LVT", "leakage_SL": "leakage, SLVT"}
    total = sum(groups.values())
    print("Standard-cell power by group over the sign-off workload, mW (typical corner)")
    for key, value in groups.items():
        print(f"{labels[key]:34} {1e3 * value:9.4f} {100 * value / total:6.1f}%")
    print(f"{'standard cells':34} {1e3 * total:9.4f}")
    print(f"{'macros, as listed (not counted)':34} {1e3 * macros:9.4f}")
    print()


if __name__ == "__main__":
    main()
