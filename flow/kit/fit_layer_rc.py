#!/usr/bin/env python3
"""Fits the layer RC table (layer_rc.csv) to the block's own extraction."""

import argparse
import csv
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = [f"M{n}" for n in range(1, 10)]
CUTS = [f"V{n}" for n in range(1, 9)]
HEADER = "kind,name,resistance_kohm_per_um,capacitance_ff_per_um,source"

CAP_TO_FF = {"F": 1e15, "MF": 1e12, "UF": 1e9, "NF": 1e6, "PF": 1e3, "FF": 1.0}
RES_TO_KOHM = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class InputError(Exception):
    pass


def spef_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_spef(path):
    """Per net: wire capacitance in fF (ground plus coupling, each coupling
    capacitor counted in full), the *D_NET total in fF, the sum of its
    resistors in kohm and its number of pins and ports."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    scale = {}
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            key = fields[0]
            where = f"{path}:{number}"
            if key in ("*C_UNIT", "*R_UNIT"):
                units = CAP_TO_FF if key == "*C_UNIT" else RES_TO_KOHM
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise InputError(f"{where}: unit not understood: {line.strip()}")
                scale[key] = float(fields[1]) * units[fields[2].upper()]
            elif key == "*DESIGN_FLOW" and re.search(r'"PIN_CAP\s+(?!NONE)', line):
                raise InputError(f"{where}: the net capacitances include pin capacitance ({line.strip()})")
            elif key in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = key
            elif key == "*D_NET":
                if len(fields) != 3 or net is not None:
                    raise InputError(f"{where}: *D_NET not understood: {line.strip()}")
                if len(scale) != 2:
                    raise InputError(f"{path}: *C_UNIT or *R_UNIT missing before the first net")
                name = spef_name(names.get(fields[1], fields[1]))
                net = nets[name] = {"total": float(fields[2]) * scale["*C_UNIT"], "cap": 0.0, "res": 0.0, "pins": 0}
                section = None
            elif net is not None and key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif net is not None and key == "*END":
                net = None
                section = None
            elif net is not None and section in ("*CAP", "*RES"):
                try:
                    value = float(fields[-1])
                except ValueError:
                    value = None
                if len(fields) not in (3, 4) or value is None:
                    raise InputError(f"{where}: {section} entry not understood: {line.strip()}")
                if section == "*CAP":
                    net["cap"] += value * scale["*C_UNIT"]
                else:
                    net["res"] += value * scale["*R_UNIT"]
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                net["pins"] += 1
            elif net is not None and section == "*CONN" and key == "*N":
                continue
            elif net is None and section == "*NAME_MAP" and len(fields) == 2 and key.startswith("*"):
                names[key] = fields[1]
            elif net is None and (section in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE")
                                  or (section is None and key.startswith("*"))):
                continue
            else:
                raise InputError(f"{where}: line not understood: {line.strip()}")
    if net is not None:
        raise InputError(f"{path}: the last net has no *END")
    if not nets:
        raise InputError(f"{path} has no *D_NET")
    return nets


def read_table(path, columns, required):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    if not rows:
        raise InputError(f"{path} has no rows")
    missing = [column for column in required if column not in rows[0]]
    if missing:
        raise InputError(f"{path} lacks the columns {', '.join(missing)}")
    for number, row in enumerate(rows, 2):
        for column in columns:
            try:
                row[column] = float(row[column])
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: {column} is not a number")
    return rows


def read_rc_table(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or list(rows[0].keys()) != HEADER.split(","):
        raise InputError(f"{path} does not have the columns {HEADER}")
    return rows


def read_estimate(path):
    """write_net_caps output with the estimate's length by layer (the M1_um to
    M9_um columns) and the global route's own wires by layer (M1_route_um to
    M9_route_um), which it writes while global routes are loaded."""
    path = Path(path)
    columns = [f"{layer}_um" for layer in LAYERS] + [f"{layer}_route_um" for layer in LAYERS]
    rows = read_table(path, ["wire_cap_ff"] + columns, ["net", "length_source", "wire_cap_ff"] + columns)
    return {spef_name(row["net"]): row for row in rows}


def fit(matrix, known, measured, names, quantity, max_condition, max_error):
    """Least squares of measured - known over the matrix, with every net
    weighted by its measured value, so that the residuals are relative errors."""
    weight = 1.0 / measured
    design = matrix * weight[:, None]
    scale = np.linalg.norm(design, axis=0)
    condition = np.linalg.cond(design / scale)
    solution, _, rank, _ = np.linalg.lstsq(design / scale, (measured - known) * weight, rcond=None)
    values = solution / scale
    residual = (matrix @ values + known - measured) / measured
    freedom = max(len(measured) - len(names), 1)
    variance = np.sum(residual ** 2) / freedom
    covariance = variance * np.linalg.pinv((design / scale).T @ (design / scale))
    spread = np.sqrt(np.diag(covariance)) / scale

    print(f"{quantity}: {len(measured)} nets, condition number {condition:.3g} (limit {max_condition:g})")
    for name, value, error in zip(names, values, spread):
        print(f"  {name:4s} {value:.6e} +- {error:.1e}")
    describe("least squares", residual)

    problems = []
    if rank < len(names) or condition > max_condition:
        problems.append(f"{quantity}: the fit is badly conditioned (condition number {condition:.3g}, rank {rank} of {len(names)})")
    for name, value, error in zip(names, values, spread):
        if value <= 0:
            problems.append(f"{quantity}: {name} comes out at {value:.3e}, not positive")
        elif error > max_error * value:
            problems.append(f"{quantity}: {name} is badly determined ({value:.3e} +- {error:.1e})")
    return dict(zip(names, values)), problems


def describe(label, residual, tolerance=0.15):
    magnitude = np.abs(residual)
    print(f"  {label}: median {100 * np.median(residual):+.1f}%, 10th and 90th percentiles "
          f"{100 * np.percentile(residual, 10):+.1f}% and {100 * np.percentile(residual, 90):+.1f}%, "
          f"rms {100 * np.sqrt(np.mean(residual ** 2)):.1f}%, within {100 * tolerance:g}% "
          f"{100 * np.mean(magnitude <= tolerance):.1f}% of nets")


def least_absolute(matrix, known, measured, start, passes=60):
    """Least absolute relative error, by reweighted least squares."""
    values = start
    for _ in range(passes):
        residual = (matrix @ values + known) / measured - 1
        weight = 1.0 / np.sqrt(np.maximum(np.abs(residual), 0.01)) / measured
        values = np.linalg.lstsq(matrix * weight[:, None], (measured - known) * weight, rcond=None)[0]
    return values


def most_within(matrix, known, measured, start, tolerance):
    """Coordinate search for the values that put the most nets within the
    tolerance, from the least absolute fit. Each value moves by a share of
    itself, in steps that halve from 2% to 0.05%."""
    def within(values):
        return np.count_nonzero(np.abs((matrix @ values + known) / measured - 1) <= tolerance)
    values = start.copy()
    best = within(values)
    step = 0.02
    while step >= 0.0005:
        moved = False
        candidates = [np.eye(len(values))[index] for index in range(len(values))] + [np.ones(len(values))]
        for direction in candidates:
            for sign in (1, -1):
                trial = values * (1 + sign * step * direction)
                count = within(trial)
                if count > best:
                    values, best, moved = trial, count, True
        if not moved:
            step /= 2
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed block, as sign-off reads it")
    parser.add_argument("--layers", required=True, help="write_net_layers output of the same database")
    parser.add_argument("--estimate", required=True,
                        help="write_net_caps output of the global-routing stage, with the estimate's length by layer")
    parser.add_argument("--table", required=True,
                        help="current table, which gives the via resistances and the rows of layers left out")
    parser.add_argument("--out", help="table to write (default: --table)")
    parser.add_argument("--run", default="", help="name of the run, for the table's source column")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest routed net in the fit, um")
    parser.add_argument("--tolerance", type=float, default=0.15, help="relative error that counts a net as matched")
    parser.add_argument("--min-share", type=float, default=0.02, help="least share of the length for a layer to be fitted")
    parser.add_argument("--min-nets", type=int, default=20, help="least number of nets on a layer for it to be fitted")
    parser.add_argument("--max-condition", type=float, default=100.0, help="largest condition number of the scaled fit")
    parser.add_argument("--max-error", type=float, default=0.10, help="largest standard error of a value, as a share of it")
    args = parser.parse_args()

    try:
        table = read_rc_table(args.table)
        spef = read_spef(args.spef)
        routes = read_table(args.layers, LAYERS + CUTS, ["net", "type"] + LAYERS + CUTS)
        estimate = read_estimate(args.estimate)
    except InputError as error:
        print(f"fit_layer_rc: {error}")
        return 1

    via_resistance = {row["name"]: float(row["resistance_kohm_per_um"]) for row in table if row["kind"] == "via"}
    missing = [cut for cut in CUTS if cut not in via_resistance]
    if missing:
        print(f"fit_layer_rc: {args.table} has no via row for {', '.join(missing)}")
        return 1
    old = {row["name"]: row for row in table if row["kind"] == "layer"}
    missing = [layer for layer in LAYERS if layer not in old]
    if missing:
        print(f"fit_layer_rc: {args.table} has no layer row for {', '.join(missing)}")
        return 1
    old_capacitance = np.array([float(old[layer]["capacitance_ff_per_um"] or 0) for layer in LAYERS])
    old_resistance = np.array([float(old[layer]["resistance_kohm_per_um"]) for layer in LAYERS])

    # Nets routed and extracted
    for row in routes:
        row["net"] = spef_name(row["net"])
    unmatched = [row["net"] for row in routes if row["net"] not in spef]
    if unmatched:
        print(f"fit_layer_rc: {len(unmatched)} routed nets are not in the SPEF, for example {unmatched[0]}")
        return 1
    lengths = np.array([[row[layer] for layer in LAYERS] for row in routes])
    vias = np.array([[row[cut] for cut in CUTS] for row in routes])
    capacitance = np.array([spef[row["net"]]["cap"] for row in routes])
    resistance = np.array([spef[row["net"]]["res"] for row in routes])
    pins = np.array([spef[row["net"]]["pins"] for row in routes], dtype=float)
    used = (lengths.sum(axis=1) > args.min_length) & (capacitance > 0) & (resistance > 0)
    if not used.any():
        print(f"fit_layer_rc: no net longer than {args.min_length} um has both capacitance and resistance")
        return 1
    print(f"fit_layer_rc: {used.sum()} of {len(routes)} routed nets are longer than {args.min_length:g} um")

    # The estimate's own length by layer. Nets that later stages made or
    # renamed have no estimate and stay out of the capacitance fit.
    estimated = np.array([row["net"] in estimate and estimate[row["net"]]["length_source"] == "global_route"
                          for row in routes]) & used
    left_out = int(used.sum() - estimated.sum())
    if estimated.sum() < args.min_nets:
        print(f"fit_layer_rc: only {estimated.sum()} of the long nets have a global-routing estimate")
        return 1
    estimate_lengths = np.array([[estimate[row["net"]][f"{layer}_um"] for layer in LAYERS] if estimated[index]
                                 else [0.0] * len(LAYERS) for index, row in enumerate(routes)])
    wire_cap = np.array([estimate[row["net"]]["wire_cap_ff"] if estimated[index] else 1.0
                         for index, row in enumerate(routes)])
    drift = np.abs(estimate_lengths[estimated] @ old_capacitance / wire_cap[estimated] - 1)
    print(f"  {estimated.sum()} of them have a global-routing estimate, {left_out} have none")
    print(f"  the estimate's lengths by layer give its wire capacitance with the table in use to "
          f"{100 * np.percentile(drift, 99):.2f}% (99th percentile)")

    def pick_layers(matrix, label):
        share = matrix.sum(axis=0) / matrix.sum()
        carriers = (matrix > 0).sum(axis=0)
        picked = [layer for index, layer in enumerate(LAYERS)
                  if share[index] >= args.min_share and carriers[index] >= args.min_nets]
        print(f"  {label}: " + ", ".join(f"{layer} {100 * share[index]:.1f}% on {carriers[index]} nets"
                                         for index, layer in enumerate(LAYERS) if share[index] > 0))
        return picked

    # Capacitance on the estimate's lengths, since those are what the table
    # multiplies. Vias and pins get no term of their own. estimate_parasitics
    # carries no via capacitance (EST-0206), so each layer's value takes on the
    # mean capacitance of the vias along its wire. Against the estimate a pin
    # term comes out negative, because the estimate draws an M2 stub from every
    # pin to its gcell, and set_load can only add. The contact capacitance of a
    # cell pin is in its Liberty pin capacitance and the SPEF holds none, so a
    # contact term in the wire estimate would count it twice.
    cap_layers = pick_layers(estimate_lengths[estimated], "estimated length")
    resistance_layers = pick_layers(lengths[used], "routed length")
    if not cap_layers or not resistance_layers:
        print("fit_layer_rc: no layer carries enough wire to be fitted")
        return 1
    columns = [LAYERS.index(layer) for layer in cap_layers]
    others = [index for index in range(len(LAYERS)) if index not in columns]
    matrix = estimate_lengths[estimated][:, columns]
    known = estimate_lengths[estimated][:, others] @ old_capacitance[others]
    measured = capacitance[estimated]
    describe("table in use", (estimate_lengths[estimated] @ old_capacitance) / measured - 1, args.tolerance)
    cap_values, cap_problems = fit(matrix, known, measured, cap_layers,
                                   "capacitance (fF/um)", args.max_condition, args.max_error)
    if not cap_problems:
        start = np.array([cap_values[layer] for layer in cap_layers])
        absolute = least_absolute(matrix, known, measured, start)
        describe("least absolute error", (matrix @ absolute + known) / measured - 1, args.tolerance)
        best = most_within(matrix, known, measured, absolute, args.tolerance)
        describe(f"most nets within {100 * args.tolerance:g}%", (matrix @ best + known) / measured - 1, args.tolerance)
        for layer, value, start_value in zip(cap_layers, best, absolute):
            print(f"  {layer:4s} {value:.6e} ({100 * (value / start_value - 1):+.1f}% from least absolute error)")
        cap_values = dict(zip(cap_layers, best))
        if np.any(best <= 0):
            cap_problems.append("capacitance (fF/um): a value comes out not positive")

    # What per-layer values could reach on other lengths than the estimate's:
    # the global route's wires without the pin stubs, the routed wires, and
    # the routed wires with a via and a pin term. The estimate can carry none
    # of these, so the lines bound what a better estimate would gain.
    route_lengths = np.array([[estimate[row["net"]][f"{layer}_route_um"] for layer in LAYERS] if estimated[index]
                              else [0.0] * len(LAYERS) for index, row in enumerate(routes)])
    stubs = estimate_lengths[estimated] - route_lengths[estimated]
    stub_layers = [f"{layer} {stubs[:, index].sum():.0f}" for index, layer in enumerate(LAYERS) if stubs[:, index].sum() >= 1]
    print(f"  pin stubs: {stubs.sum():.0f} um of the estimate's {estimate_lengths[estimated].sum():.0f} um"
          + (f" ({', '.join(stub_layers)})" if stub_layers else ""))
    print(f"  {'length (um)':12s} {'estimate':>10s} {'route wires':>12s} {'routed':>10s}")
    for index in columns:
        print(f"  {LAYERS[index]:12s} {estimate_lengths[estimated][:, index].sum():10.0f} "
              f"{route_lengths[estimated][:, index].sum():12.0f} {lengths[estimated][:, index].sum():10.0f}")
    per_um = measured / lengths[estimated].sum(axis=1)
    print(f"  extracted capacitance per routed um: median {np.median(per_um):.4f} fF, 10th and 90th percentiles "
          f"{np.percentile(per_um, 10):.4f} and {np.percentile(per_um, 90):.4f} fF")

    # Each net's total length in the other side's layer shares tells whether
    # the length or the layer mix of the estimate costs more
    def shares(matrix):
        total = matrix.sum(axis=1, keepdims=True)
        return matrix / np.where(total > 0, total, 1)
    estimate_used = estimate_lengths[estimated][:, columns]
    routed_used = lengths[estimated][:, columns]
    bounds = (("global-route wires without pin stubs", route_lengths[estimated][:, columns], []),
              ("routed length in the estimate's layer shares",
               routed_used.sum(axis=1, keepdims=True) * shares(estimate_used), []),
              ("estimated length in the routed layer shares",
               estimate_used.sum(axis=1, keepdims=True) * shares(routed_used), []),
              ("routed lengths", lengths[estimated][:, columns], []),
              ("routed lengths, vias and pins", lengths[estimated][:, columns],
               [vias[estimated].sum(axis=1), pins[estimated]]))
    for label, matrix, extra in bounds:
        design = np.column_stack([matrix] + extra)
        start = np.linalg.lstsq(design / measured[:, None], np.ones(len(measured)), rcond=None)[0]
        best = most_within(design, np.zeros(len(measured)), measured,
                           least_absolute(design, np.zeros(len(measured)), measured, start), args.tolerance)
        terms = f" (per via {best[-2]:+.4f} fF, per pin {best[-1]:+.4f} fF)" if extra else ""
        describe(f"{label}{terms}", design @ best / measured - 1, args.tolerance)

    # Resistance: the via resistance is an input of the extraction, so it is
    # taken from the table and only the layers are fitted, on routed lengths.
    columns = [LAYERS.index(layer) for layer in resistance_layers]
    others = [index for index in range(len(LAYERS)) if index not in columns]
    known = vias @ np.array([via_resistance[cut] for cut in CUTS]) + lengths[:, others] @ old_resistance[others]
    res_values, res_problems = fit(lengths[used][:, columns], known[used], resistance[used], resistance_layers,
                                   "resistance (kohm/um)", args.max_condition, args.max_error)

    problems = cap_problems + res_problems
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # Layer rows, then the signal and clock averages over the layers their routes use
    run = f" of run {args.run}" if args.run else ""
    source = f"fit to own extraction{run}, capacitance on {estimated.sum()} estimated nets, resistance on {used.sum()} routed nets"
    per_layer = {}
    for index, layer in enumerate(LAYERS):
        per_layer[layer] = (res_values.get(layer, old_resistance[index]), cap_values.get(layer, old_capacitance[index]))
    averages = {}
    for kind in ("signal", "clock"):
        rows = np.array([row["type"] == kind for row in routes]) & used
        length = lengths[rows].sum(axis=0)
        if length.sum() == 0:
            continue
        weights = {layer: length[index] for index, layer in enumerate(LAYERS) if length[index] > 0}
        averages[kind] = tuple(sum(weights[layer] * per_layer[layer][part] for layer in weights) / sum(weights.values())
                               for part in (0, 1))

    out = Path(args.out or args.table)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        handle.write("# Written by flow/kit/fit_layer_rc.py; resistance in kohm/um (per cut for vias), capacitance in fF/um.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(HEADER.split(","))
        for row in table:
            kind, name = row["kind"], row["name"]
            if kind == "layer" and (name in cap_values or name in res_values):
                resistance_value, capacitance_value = per_layer[name]
                writer.writerow([kind, name, f"{resistance_value:.6e}", f"{capacitance_value:.6e}", source])
            elif kind == "wire" and name in averages:
                resistance_value, capacitance_value = averages[name]
                writer.writerow([kind, name, f"{resistance_value:.6e}", f"{capacitance_value:.6e}", source])
            else:
                writer.writerow([row[column] for column in HEADER.split(",")])
    print(f"fit_layer_rc: wrote {out} (capacitance of {', '.join(cap_layers)} and resistance of "
          f"{', '.join(resistance_layers)} fitted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
