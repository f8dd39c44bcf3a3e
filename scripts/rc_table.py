#!/usr/bin/env python3
# ==========================================================================
# rc_table.py : wire RC per layer, fitted to extraction
# ==========================================================================

import argparse
import re
import sys

import numpy

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SIGNAL_VIAS   = ["V1", "V2", "V3", "V4", "V5", "V6"]
ERROR_LIMIT   = 8.0

# Nets that repair adds after global routing have no estimate and count
# as full misses. A median hides misses up to half the nets, so an
# estimate that lacks more than this share is not of this layout.
MAX_MISSING_SHARE = 0.01

# Layers that carry less than this share of the routed length keep the
# kit's value, because the fit cannot see them.
MIN_LENGTH_SHARE = 0.001


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# Technology LEF
# --------------------------------------------------------------------------

def read_lef_vias(path):
    layer_types = {}
    vias = {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                layer_types[layer] = words[1]
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                vias[via].append(words[1])
            elif words[0] == "END" and via is not None and words[1:2] == [via]:
                via = None
    if not vias:
        raise InputError(f"{path} defines no via")
    return layer_types, vias


def via_layers(layers, layer_types, name):
    cuts   = [layer for layer in layers if layer_types.get(layer) == "CUT"]
    metals = sorted(layer for layer in set(layers) if layer_types.get(layer) == "ROUTING")
    if len(set(cuts)) != 1 or len(metals) != 2:
        raise InputError(f"via {name} has layers {layers}")
    return cuts[0], metals


# --------------------------------------------------------------------------
# Routed wires from the DEF
# --------------------------------------------------------------------------

def read_def_vias(lines):
    vias = {}
    for statement in " ".join(lines).split(";"):
        words = statement.split()
        if words[:1] != ["-"]:
            continue
        if "LAYERS" in words:
            at = words.index("LAYERS")
            layers = words[at + 1:at + 4]
        else:
            layers = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
        vias[words[1]] = layers
    return vias


def section(handle, name):
    for line in handle:
        if line.startswith(name + " "):
            break
    else:
        return None
    lines = []
    for line in handle:
        if line.startswith("END " + name):
            return lines
        lines.append(line)
    raise InputError(f"section {name} has no end")


def read_def(path, lef_path):
    layer_types, vias = read_lef_vias(lef_path)
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
        else:
            raise InputError(f"{path} has no distance units")
        def_vias = section(handle, "VIAS")
        if def_vias is None:
            raise InputError(f"{path} has no VIAS section")
        vias.update(read_def_vias(def_vias))
        via_table = {name: via_layers(layers, layer_types, name) for name, layers in vias.items()}
        net_lines = section(handle, "NETS")
    if not net_lines:
        raise InputError(f"{path} has no NETS section")

    nets = {}
    text = []
    for line in net_lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            name, net = parse_net(" ".join(text), via_table, units)
            nets[name] = net
            text = []
    if text:
        raise InputError(f"{path}: last net has no end")
    return nets


def parse_net(text, via_table, units):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if words[0] != "-" or words[-1] != ";":
        raise InputError(f"net statement not understood: {text[:80]}")
    name = words[1].replace("\\", "")
    net = {"length": dict.fromkeys(SIGNAL_LAYERS, 0.0), "vias": {}, "clock": False, "routed": False}

    routing = False
    layer = None
    point = None
    i = 2
    while i < len(words) - 1:
        word = words[i]
        if word == "+":
            keyword = words[i + 1]
            routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if routing:
                net["routed"] = True
                layer, point = words[i + 2], None
                i += 3
                continue
            if keyword == "USE":
                net["clock"] = words[i + 2] == "CLOCK"
            i += 2
            continue
        if not routing:
            i += 1
            continue

        # Routing statement
        if word == "NEW":
            layer, point = words[i + 1], None
            i += 2
        elif word in ("TAPER",):
            i += 1
        elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
            i += 2
        elif word == "RECT":
            i += 7
        elif word == "VIRTUAL":
            point = (int(words[i + 2]), int(words[i + 3]))
            i += 5
        elif word == "(":
            end = words.index(")", i)
            fields = words[i + 1:end]
            if len(fields) not in (2, 3):
                raise InputError(f"net {name}: point {fields} not understood")
            x = point[0] if fields[0] == "*" else int(fields[0])
            y = point[1] if fields[1] == "*" else int(fields[1])
            if point is not None:
                if layer not in net["length"]:
                    raise InputError(f"net {name}: wire on {layer}")
                net["length"][layer] += (abs(x - point[0]) + abs(y - point[1])) / units
            point = (x, y)
            i = end + 1
        elif word in via_table:
            cut, metals = via_table[word]
            net["vias"][cut] = net["vias"].get(cut, 0) + 1
            layer = metals[1] if layer == metals[0] else metals[0]
            i += 1
        else:
            raise InputError(f"net {name}: '{word}' not understood")
    return name, net


# --------------------------------------------------------------------------
# Extraction from the SPEF
# --------------------------------------------------------------------------

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names = {}
    nets = {}
    scale = {}
    mismatched = 0
    net = None
    part = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                if words[2] not in UNITS:
                    raise InputError(f"{path}: unit {words[2]} not understood")
                scale[key] = float(words[1]) * UNITS[words[2]]
            elif key == "*DESIGN_FLOW" and "PIN_CAP NONE" not in line:
                raise InputError(f"{path}: the flow line does not say PIN_CAP NONE")
            elif key == "*D_NET":
                name = names.get(words[1], words[1]).replace("\\", "")
                net = {"total": float(words[2]) * scale["*C_UNIT"], "ground": 0.0, "coupling": 0.0, "res": 0.0}
                nets[name] = net
                part = None
            elif key in ("*CONN", "*CAP", "*RES"):
                part = key
            elif key == "*END":
                if abs(net["ground"] + net["coupling"] - net["total"]) > 1e-3 * max(net["total"], 1e-3):
                    mismatched += 1
                net = None
            elif net is not None and part == "*CAP":
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale["*C_UNIT"]
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * scale["*C_UNIT"]
                else:
                    raise InputError(f"{path}: capacitance line not understood: {line.strip()}")
            elif net is not None and part == "*RES":
                if len(words) != 4:
                    raise InputError(f"{path}: resistance line not understood: {line.strip()}")
                net["res"] += float(words[3]) * scale["*R_UNIT"]
            elif net is None and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
    if not nets:
        raise InputError(f"{path} holds no net")
    return nets, mismatched


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def read_table(path):
    table = {"layer_r": {}, "layer_c": {}, "via_r": {}, "wire": {}}
    pattern = re.compile(r"(-\w+)\s+([^-\s]\S*)")
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if not line:
                continue
            options = dict(pattern.findall(line))
            if line.startswith("set_layer_rc") and "-layer" in options:
                layer = options["-layer"]
                table["layer_r"][layer] = float(options.get("-resistance", 0.0))
                table["layer_c"][layer] = float(options.get("-capacitance", 0.0))
            elif line.startswith("set_layer_rc") and "-via" in options:
                table["via_r"][options["-via"]] = float(options.get("-resistance", 0.0))
            elif line.startswith("set_wire_rc"):
                kind = "clock" if "-clock" in line.split() else "signal"
                table["wire"][kind] = (float(options["-resistance"]), float(options["-capacitance"]))
            else:
                raise InputError(f"{path}: line not understood: {line}")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in table["layer_c"]]
    if missing:
        raise InputError(f"{path} sets no capacitance on {' '.join(missing)}")
    return table


# --------------------------------------------------------------------------
# Nets seen by both
# --------------------------------------------------------------------------

def join_nets(def_nets, spef_nets):
    joined = []
    unrouted = 0
    unextracted = []
    for name, net in def_nets.items():
        if not net["routed"]:
            unrouted += 1
            continue
        if name not in spef_nets:
            unextracted.append(name)
            continue
        extracted = spef_nets[name]
        joined.append((name, net, extracted))
    if unextracted:
        raise InputError(f"{len(unextracted)} routed nets have no extraction, first {unextracted[0]}")
    if not joined:
        raise InputError("no routed net is extracted")
    return joined, unrouted


def matrices(joined):
    lengths     = numpy.array([[net["length"][layer] for layer in SIGNAL_LAYERS] for _, net, _ in joined])
    vias        = numpy.array([[net["vias"].get(cut, 0) for cut in SIGNAL_VIAS] for _, net, _ in joined])
    clock       = numpy.array([net["clock"] for _, net, _ in joined])
    extracted_c = numpy.array([extracted["total"] for _, _, extracted in joined])
    extracted_r = numpy.array([extracted["res"] for _, _, extracted in joined])
    return lengths, vias, clock, extracted_c, extracted_r


def relative_errors(estimate, extracted):
    return 100.0 * numpy.abs(estimate - extracted) / extracted


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------

def fit_relative(columns, target, rounds=20):
    # Least squares of the relative error, reweighted towards its median.
    # A column that comes out negative is dropped and stays at zero.
    free = list(range(columns.shape[1]))
    weights = 1.0 / target
    values = numpy.zeros(columns.shape[1])
    for _ in range(rounds):
        while True:
            solution, *_ = numpy.linalg.lstsq(columns[:, free] * weights[:, None], target * weights, rcond=None)
            if (solution >= 0).all():
                break
            free.pop(int(numpy.argmin(solution)))
        values[:] = 0.0
        values[free] = solution
        residual = numpy.abs(columns @ values - target) / target
        weights = 1.0 / target / numpy.sqrt(numpy.maximum(residual, 0.01))
    return values


def split_layers(lengths):
    share = lengths.sum(axis=0) / lengths.sum()
    fitted_layers = [i for i, value in enumerate(share) if value >= MIN_LENGTH_SHARE]
    kept_layers   = [i for i in range(len(SIGNAL_LAYERS)) if i not in fitted_layers]
    return fitted_layers, kept_layers


def median_error(columns, values, offset, extracted):
    return numpy.median(relative_errors(columns @ values + offset, extracted))


def nelder_mead(cost, start, scale, evaluations):
    size = len(start)
    steps = numpy.maximum(scale * numpy.abs(start), 0.1 * scale)
    points = numpy.vstack([start] + [start + steps[i] * numpy.eye(size)[i] for i in range(size)])
    costs = numpy.array([cost(point) for point in points])
    count = size + 1
    while count < evaluations:
        order = numpy.argsort(costs)
        points, costs = points[order], costs[order]
        if costs[-1] - costs[0] < 1e-6:
            break
        centre = points[:-1].mean(axis=0)
        reflected = 2 * centre - points[-1]
        reflected_cost = cost(reflected)
        count += 1
        if reflected_cost < costs[0]:
            expanded = 3 * centre - 2 * points[-1]
            expanded_cost = cost(expanded)
            count += 1
            if expanded_cost < reflected_cost:
                points[-1], costs[-1] = expanded, expanded_cost
            else:
                points[-1], costs[-1] = reflected, reflected_cost
        elif reflected_cost < costs[-2]:
            points[-1], costs[-1] = reflected, reflected_cost
        else:
            contracted = (centre + points[-1]) / 2
            contracted_cost = cost(contracted)
            count += 1
            if contracted_cost < costs[-1]:
                points[-1], costs[-1] = contracted, contracted_cost
            else:
                points[1:] = (points[0] + points[1:]) / 2
                costs[1:] = [cost(point) for point in points[1:]]
                count += size
    best = int(numpy.argmin(costs))
    return points[best], costs[best]


def fit_least_median(columns, offset, extracted):
    # The median is flat between nets and the search stalls on its steps,
    # so it restarts four times from its best point with smaller steps.
    target = extracted - offset
    chosen = target > 0
    values = fit_relative(columns[chosen], target[chosen])

    def cost(point):
        return median_error(columns, numpy.maximum(point, 0.0), offset, extracted)

    best = cost(values)
    for scale in (0.05, 0.025, 0.0125, 0.00625):
        point, point_cost = nelder_mead(cost, values, scale, 400 * columns.shape[1])
        if point_cost < best:
            values, best = numpy.maximum(point, 0.0), point_cost
    return values, best


def fit(args):
    def_nets = read_def(args.def_file, args.lef)
    spef_nets, _ = read_spef(args.spef)
    kit = read_table(args.kit)
    joined, unrouted = join_nets(def_nets, spef_nets)
    lengths, vias, clock, extracted_c, extracted_r = matrices(joined)

    wired = lengths.sum(axis=1) > 0
    fitted_layers, kept_layers = split_layers(lengths)

    # Capacitance per layer, fF/um
    layer_c = numpy.array([kit["layer_c"][layer] for layer in SIGNAL_LAYERS])
    kept_c = lengths[:, kept_layers] @ layer_c[kept_layers]
    layer_c[fitted_layers] = fit_relative(lengths[wired][:, fitted_layers], (extracted_c - kept_c)[wired])

    # Resistance per layer, ohm/um, and per via cut, ohm
    columns = numpy.hstack([lengths[:, fitted_layers], vias])
    layer_r = numpy.array([kit["layer_r"][layer] * 1e3 for layer in SIGNAL_LAYERS])
    kept_r = lengths[:, kept_layers] @ layer_r[kept_layers]
    has_res = wired & (extracted_r > 0)
    values = fit_relative(columns[has_res], (extracted_r - kept_r)[has_res])
    layer_r[fitted_layers] = values[:len(fitted_layers)]
    via_r = values[len(fitted_layers):]

    # One value for each kind of net, on total length. Placement estimates
    # count no vias, so their resistance is spread over the wire, and it is
    # fitted by absolute error because it matters on long nets.
    wire = {}
    for kind, chosen in (("signal", wired & ~clock), ("clock", wired & clock)):
        total = lengths[chosen].sum(axis=1, keepdims=True)
        wire_c = fit_relative(total, extracted_c[chosen])[0]
        wire_r = float(total[:, 0] @ extracted_r[chosen] / (total[:, 0] @ total[:, 0]))
        wire[kind] = (wire_r, wire_c, int(chosen.sum()))

    lines = [
        "# ==========================================================================",
        "# rc_table.tcl : wire RC per layer, fitted to extraction",
        "# ==========================================================================",
        "",
        f"# Generated by scripts/rc_table.py from the final layout of run {args.run}",
        f"# ({len(joined)} routed nets, clock nets included). Units are those of",
        "# the libraries: kohm and fF per um, kohm per via.",
    ]
    for i in kept_layers:
        lines.append(f"# {SIGNAL_LAYERS[i]} carries under {100 * MIN_LENGTH_SHARE:.1f}% of the routed length, "
                     "so it keeps the kit's values.")
    lines += ["", "# Routing layers"]
    for i, layer in enumerate(SIGNAL_LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_r[i] / 1e3:.5E} -capacitance {layer_c[i]:.5E}")
    lines += ["", "# Via cuts"]
    for i, cut in enumerate(SIGNAL_VIAS):
        lines.append(f"set_layer_rc -via {cut} -resistance {via_r[i] / 1e3:.5E}")
    lines += ["", f"# Layer-free estimates, from {wire['signal'][2]} signal and {wire['clock'][2]} clock nets"]
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind:6s} -resistance {wire[kind][0] / 1e3:.5E} -capacitance {wire[kind][1]:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"rc_table: {args.out} from {len(joined)} nets, {unrouted} unrouted nets left out")


# --------------------------------------------------------------------------
# Evaluation
# --------------------------------------------------------------------------

def check(args, counts):
    def verdict(name, ok, detail):
        counts["passed" if ok else "failed"] += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    for option in ("table", "estimate"):
        if getattr(args, option) is None:
            raise InputError(f"--{option} is not given")

    def_nets = read_def(args.def_file, args.lef)
    spef_nets, mismatched = read_spef(args.spef)
    table = read_table(args.table)
    kit = read_table(args.kit)
    joined, unrouted = join_nets(def_nets, spef_nets)
    lengths, vias, clock, extracted_c, extracted_r = matrices(joined)
    if (extracted_c <= 0).any():
        raise InputError(f"{int((extracted_c <= 0).sum())} routed nets have no extracted capacitance")

    # What the extraction holds
    print(f"nets: {len(joined)} routed and extracted ({int(clock.sum())} clock), {unrouted} unrouted left out")
    print(f"extraction: total capacitance is wire capacitance to ground and couplings, pins excluded; "
          f"{mismatched} nets where the total differs from their sum")
    if mismatched:
        raise InputError(f"{mismatched} nets have a total capacitance other than their wire capacitance")

    # Per layer
    share = 100.0 * lengths.sum(axis=0) / lengths.sum()
    print(f"{'layer':6s} {'length_um':>11s} {'share_%':>8s} {'C_fF/um':>9s} {'kit':>9s} {'R_ohm/um':>9s} {'kit':>9s}")
    for i, layer in enumerate(SIGNAL_LAYERS):
        print(f"{layer:6s} {lengths[:, i].sum():11.0f} {share[i]:8.2f} {table['layer_c'][layer]:9.4f} "
              f"{kit['layer_c'][layer]:9.4f} {1e3 * table['layer_r'][layer]:9.2f} {1e3 * kit['layer_r'][layer]:9.2f}")
    for cut in SIGNAL_VIAS:
        count = vias[:, SIGNAL_VIAS.index(cut)].sum()
        print(f"{cut:6s} {count:11d} {'vias':>8s} {'':9s} {'':9s} {1e3 * table['via_r'].get(cut, 0.0):9.2f} "
              f"{1e3 * kit['via_r'].get(cut, 0.0):9.2f}")

    # Both tables on the routed lengths
    routed = {}
    for label, rc in (("fitted", table), ("kit", kit)):
        layer_c = numpy.array([rc["layer_c"][layer] for layer in SIGNAL_LAYERS])
        layer_r = numpy.array([rc["layer_r"][layer] * 1e3 for layer in SIGNAL_LAYERS])
        via_r   = numpy.array([rc["via_r"].get(cut, 0.0) * 1e3 for cut in SIGNAL_VIAS])
        c_error = relative_errors(lengths @ layer_c, extracted_c)
        r_error = relative_errors(lengths @ layer_r + vias @ via_r, numpy.maximum(extracted_r, 1e-6))
        routed[label] = c_error
        print(f"{label:8s} table: capacitance error median {numpy.median(c_error):6.2f}%, "
              f"90th percentile {numpy.percentile(c_error, 90):6.2f}%, total {100 * (lengths @ layer_c).sum() / extracted_c.sum() - 100:+6.2f}%; "
              f"clock nets median {numpy.median(c_error[clock]):6.2f}%; "
              f"resistance error median {numpy.median(r_error[extracted_r > 0]):6.2f}%")

    # Global-route estimate of the fitted table. A routed net that the
    # estimate lacks is taken as estimated at zero, a full miss.
    estimated, _ = read_spef(args.estimate)
    names = [name for name, _, _ in joined]
    missing = sum(name not in estimated for name in names)
    estimate = numpy.array([estimated[name]["total"] if name in estimated else 0.0 for name in names])
    estimate_error = relative_errors(estimate, extracted_c)
    print(f"global-route estimate: capacitance error median {numpy.median(estimate_error):6.2f}%, "
          f"90th percentile {numpy.percentile(estimate_error, 90):6.2f}%, total {100 * estimate.sum() / extracted_c.sum() - 100:+6.2f}%; "
          f"clock nets median {numpy.median(estimate_error[clock]):6.2f}%; "
          f"{missing} routed nets without an estimate, {len(estimated) - len(names) + missing} estimated nets not routed")
    if missing > MAX_MISSING_SHARE * len(names):
        raise InputError(f"{args.estimate} lacks {missing} of {len(names)} routed nets, "
                         f"over {100 * MAX_MISSING_SHARE:.0f}%")

    # Verdicts
    verdict("estimate_capacitance", numpy.median(estimate_error) <= ERROR_LIMIT,
            f"global-route estimate with the fitted table, median absolute error {numpy.median(estimate_error):.2f}% "
            f"over {len(joined)} nets, limit {ERROR_LIMIT:.0f}%")
    verdict("routed_capacitance", numpy.median(routed["fitted"]) <= ERROR_LIMIT,
            f"fitted table on the routed lengths, median absolute error {numpy.median(routed['fitted']):.2f}% "
            f"over {len(joined)} nets, limit {ERROR_LIMIT:.0f}% (kit table {numpy.median(routed['kit']):.2f}%)")

    ground_c   = numpy.array([extracted["ground"] for _, _, extracted in joined])
    coupling_c = numpy.array([extracted["coupling"] for _, _, extracted in joined])
    print_limits(lengths, vias, kit, extracted_c, ground_c, coupling_c, routed["fitted"], estimate_error)


def print_limits(lengths, vias, kit, extracted_c, ground_c, coupling_c, routed_error, estimate_error):
    # Fits on the routed lengths of this run, information only
    fitted_layers, kept_layers = split_layers(lengths)
    kit_c = numpy.array([kit["layer_c"][layer] for layer in SIGNAL_LAYERS])
    offset = lengths[:, kept_layers] @ kit_c[kept_layers]
    layer_columns = lengths[:, fitted_layers]
    via_columns = numpy.hstack([layer_columns, vias])

    # One round of the reweighted fit is plain least squares
    target = extracted_c - offset
    chosen = target > 0
    squares = fit_relative(layer_columns[chosen], target[chosen], rounds=1)
    squares_error = median_error(layer_columns, squares, offset, extracted_c)
    median_fit, median_fit_error = fit_least_median(layer_columns, offset, extracted_c)
    via_fit, via_fit_error = fit_least_median(via_columns, offset, extracted_c)
    fits = [("least squares per layer", squares_error),
            ("least median error per layer", median_fit_error),
            ("least median error per layer and via cut", via_fit_error)]

    print("limit fits on the routed lengths of this run, capacitance in fF/um and fF per cut:")
    print(f"{'layer':6s} {'least_squares':>14s} {'least_median':>13s} {'with_vias':>10s}")
    for column, i in enumerate(fitted_layers):
        print(f"{SIGNAL_LAYERS[i]:6s} {squares[column]:14.4f} {median_fit[column]:13.4f} {via_fit[column]:10.4f}")
    for column, cut in enumerate(SIGNAL_VIAS):
        print(f"{cut:6s} {'':14s} {'':13s} {via_fit[len(fitted_layers) + column]:10.4f}")
    for name, error in fits:
        print(f"limit fit {name}: median error {error:.2f}%")
    best_name, best_error = min(fits, key=lambda entry: entry[1])
    print(f"limit best of the three fits: {best_error:.2f}% ({best_name}"
          f"{', which set_layer_rc cannot hold' if 'via' in best_name else ''})")
    print(f"limit floor of a per-layer table on these nets: {median_fit_error:.2f}%, "
          f"against {numpy.median(routed_error):.2f}% for the fitted table")

    # Short nets
    total = lengths.sum(axis=1)
    floor_estimate = layer_columns @ median_fit + offset
    floor_error = relative_errors(floor_estimate, extracted_c)
    via_error = relative_errors(via_columns @ via_fit + offset, extracted_c)
    short = total < 2.0
    over = routed_error > ERROR_LIMIT
    cuts_per_um = vias.sum(axis=1) / numpy.maximum(total, 1e-3)
    print(f"limit short nets: {int(short.sum())} of {len(total)} nets ({100 * short.mean():.1f}%) are under 2 um; "
          f"median error under 2 um against the rest: fitted table {numpy.median(routed_error[short]):.2f}% "
          f"against {numpy.median(routed_error[~short]):.2f}%, global-route estimate "
          f"{numpy.median(estimate_error[short]):.2f}% against {numpy.median(estimate_error[~short]):.2f}%, "
          f"floor {numpy.median(floor_error[short]):.2f}% against {numpy.median(floor_error[~short]):.2f}%, "
          f"fit with via cuts {numpy.median(via_error[short]):.2f}% against {numpy.median(via_error[~short]):.2f}%")
    print(f"limit short nets: {100 * (over & short).sum() / max(over.sum(), 1):.1f}% of the nets over "
          f"{ERROR_LIMIT:.0f}% are under 2 um; fitted table {numpy.median(routed_error[total < 1.0]):.2f}% under 1 um "
          f"and {numpy.median(routed_error[total > 10.0]):.2f}% over 10 um; the floor's signed median error is "
          f"{numpy.median(100 * (floor_estimate - extracted_c)[short] / extracted_c[short]):+.2f}% under 2 um, "
          f"with {numpy.median(cuts_per_um[short]):.1f} via cuts per um against {numpy.median(cuts_per_um[~short]):.1f}")

    # Coupling
    coupled = coupling_c > 0
    grounded = ground_c > 0
    _, ground_error = fit_least_median(layer_columns[grounded], offset[grounded], ground_c[grounded])
    print(f"limit coupling: {100 * coupling_c.sum() / extracted_c.sum():.1f}% of the extracted "
          f"capacitance, on {100 * coupled.mean():.1f}% of the nets ({100 * coupled[short].mean():.1f}% under 2 um); "
          f"floor {numpy.median(floor_error[coupled]):.2f}% on nets with coupling against "
          f"{numpy.median(floor_error[~coupled]):.2f}% without")
    print(f"limit coupling: with coupling left out of the extraction a per-layer table reaches "
          f"{ground_error:.2f}% over {int(grounded.sum())} nets, against the floor of {median_fit_error:.2f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["fit", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--table")
    parser.add_argument("--estimate")
    parser.add_argument("--out")
    parser.add_argument("--run")
    args = parser.parse_args()

    if args.action == "fit":
        try:
            fit(args)
        except (InputError, OSError, ValueError, KeyError) as error:
            print(f"rc_table: {error}")
            sys.exit(1)
        return

    counts = {"passed": 0, "failed": 0}
    try:
        check(args, counts)
    except (InputError, OSError, ValueError, KeyError, numpy.linalg.LinAlgError) as error:
        print(f"ERROR check_rc: {error}")
        counts["failed"] += 1
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


if __name__ == "__main__":
    main()
