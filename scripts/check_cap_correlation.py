#!/usr/bin/env python3
"""Estimated against extracted wire capacitance of the long nets."""

import argparse
import csv
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "kit"))
from fit_layer_rc import InputError, read_spef, spef_name  # noqa: E402


def read_lengths(path, column):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lengths = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "net" not in reader.fieldnames:
            raise InputError(f"{path} has no net column")
        layers = [name for name in reader.fieldnames if name.startswith("M") and name[1:].isdigit()]
        if column not in reader.fieldnames and not layers:
            raise InputError(f"{path} has neither {column} nor layer columns")
        for number, row in enumerate(reader, 2):
            try:
                if column in row:
                    lengths[spef_name(row["net"])] = float(row[column])
                else:
                    lengths[spef_name(row["net"])] = sum(float(row[layer]) for layer in layers)
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: length not understood")
    return lengths


def read_estimate(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    nets = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = ["net", "length_um", "length_source", "wire_cap_ff", "pin_cap_ff"]
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in wanted):
            raise InputError(f"{path} does not have the columns {' '.join(wanted)}")
        for number, row in enumerate(reader, 2):
            try:
                nets[spef_name(row["net"])] = {"length": float(row["length_um"]), "source": row["length_source"],
                                               "cap": float(row["wire_cap_ff"])}
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: number not understood")
    if not nets:
        raise InputError(f"{path} has no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="write_net_caps output after estimate_parasitics -global_routing")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed block")
    parser.add_argument("--routed", help="write_net_layers or write_net_caps output of the routed block, "
                                         "whose lengths select the nets (default: the estimate's lengths)")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.15)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--worst", type=int, default=15, help="nets to list")
    args = parser.parse_args()

    try:
        estimate = read_estimate(args.estimate)
        extracted = read_spef(args.spef)
        lengths = read_lengths(args.routed, "length_um") if args.routed else {name: net["length"] for name, net in estimate.items()}
    except InputError as error:
        print(f"check_cap_correlation: {error}")
        return 1

    # Wire capacitance on both sides: the estimate's wire term and the SPEF's
    # ground and coupling capacitors, each coupling capacitor in full.
    long_nets = sorted(name for name, length in lengths.items() if length > args.min_length)
    if not long_nets:
        print(f"check_cap_correlation: no net is longer than {args.min_length} um")
        return 1
    rows = []
    missing = []
    for name in long_nets:
        if name not in estimate or name not in extracted or extracted[name]["cap"] <= 0:
            missing.append(name)
            continue
        error = estimate[name]["cap"] / extracted[name]["cap"] - 1
        rows.append((name, lengths[name], estimate[name]["cap"], extracted[name]["cap"], error))
    totals = [name for name in long_nets if name in extracted
              and abs(extracted[name]["total"] - extracted[name]["cap"]) > 0.01 * extracted[name]["cap"] + 1e-6]

    within = sum(1 for row in rows if abs(row[4]) <= args.tolerance)
    share = within / len(long_nets)
    bias = sorted(row[4] for row in rows)
    print(f"nets longer than {args.min_length:g} um: {len(long_nets)}, "
          f"lengths from {'the routed block' if args.routed else 'the estimate'}")
    print("extracted: sum of the *CAP entries of each *D_NET (ground and coupling), no pin capacitance")
    print("estimated: wire capacitance of estimate_parasitics, no pin capacitance")
    if bias:
        print(f"estimate / extracted - 1: median {100 * bias[len(bias) // 2]:+.1f}%, "
              f"10th percentile {100 * bias[len(bias) // 10]:+.1f}%, 90th percentile {100 * bias[(9 * len(bias)) // 10]:+.1f}%")
    if totals:
        print(f"note: {len(totals)} nets have a *D_NET total more than 1% away from the sum of their capacitors")
    if missing:
        print(f"{len(missing)} long nets have no estimate or no extracted capacitance, and count as outside: "
              f"{' '.join(missing[:5])}")
    print(f"within {100 * args.tolerance:g}%: {within} of {len(long_nets)} ({100 * share:.1f}%, target {100 * args.share:g}%)")

    print(f"\nworst {min(args.worst, len(rows))} nets")
    print(f"{'net':40s} {'length_um':>10s} {'estimate_ff':>12s} {'extracted_ff':>12s} {'error':>8s}")
    for name, length, estimated, measured, error in sorted(rows, key=lambda row: -abs(row[4]))[:args.worst]:
        print(f"{name:40s} {length:10.1f} {estimated:12.3f} {measured:12.3f} {100 * error:+7.1f}%")

    if share < args.share:
        print(f"\nFAIL: {100 * share:.1f}% of the long nets are within {100 * args.tolerance:g}%, below {100 * args.share:g}%")
        return 1
    print(f"\nPASS: {100 * share:.1f}% of the long nets are within {100 * args.tolerance:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
