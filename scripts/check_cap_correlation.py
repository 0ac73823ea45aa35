#!/usr/bin/env python3
"""Estimated against extracted wire capacitance of the long nets."""

import argparse
import csv
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "kit"))
from fit_layer_rc import InputError, read_spef, spef_name  # noqa: E402

LAYERS = [f"M{n}" for n in range(1, 10)]
CUTS = [f"V{n}" for n in range(1, 9)]
LENGTH_BINS = [20, 30, 50, 100, 200, None]
PIN_BINS = [(0, 2), (3, 5), (6, 10), (11, 20), (21, 50), (51, None)]
VIA_BINS = [0, 2, 3, 4, 6, None]
RATIO_BINS = [0, 0.9, 1.0, 1.1, 1.3, None]


def read_routes(path):
    """Routed length, the layer that carries most of it and the via count,
    per net, from write_net_layers output (or a table with length_um and no
    layers)."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    routes = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "net" not in reader.fieldnames:
            raise InputError(f"{path} has no net column")
        layers = [layer for layer in LAYERS if layer in reader.fieldnames]
        if not layers:
            raise InputError(f"{path} has no layer columns ({' '.join(LAYERS)})")
        cuts = [cut for cut in CUTS if cut in reader.fieldnames]
        for number, row in enumerate(reader, 2):
            try:
                lengths = [float(row[layer]) for layer in layers]
                vias = sum(int(row[cut]) for cut in cuts) if cuts else None
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: length or via count not understood")
            routes[spef_name(row["net"])] = {"length": sum(lengths), "vias": vias,
                                             "layer": layers[int(np.argmax(lengths))], "type": row.get("type", "")}
    if not routes:
        raise InputError(f"{path} has no nets")
    return routes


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
        # The estimate's own length, pin stubs included, where write_net_caps
        # gives it by layer
        layers = [f"{layer}_um" for layer in LAYERS if f"{layer}_um" in reader.fieldnames]
        for number, row in enumerate(reader, 2):
            try:
                nets[spef_name(row["net"])] = {"length": float(row["length_um"]), "source": row["length_source"],
                                               "cap": float(row["wire_cap_ff"]),
                                               "estimated": sum(float(row[layer]) for layer in layers) if layers else None}
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: number not understood")
    if not nets:
        raise InputError(f"{path} has no nets")
    return nets


def summary(errors, tolerance):
    if len(errors) == 0:
        return f"{0:6d} {'-':>8s} {'-':>8s} {'-':>8s} {'-':>8s}"
    return (f"{len(errors):6d} {100 * np.mean(np.abs(errors) <= tolerance):7.1f}% {100 * np.median(errors):+7.1f}% "
            f"{100 * np.percentile(errors, 10):+7.1f}% {100 * np.percentile(errors, 90):+7.1f}%")


def bin_label(low, high, short=False):
    if high is None:
        return f"{low}+" if short else f"{low} and more"
    if low == 0:
        return f"<={high}" if short else f"up to {high}"
    return f"{low}-{high}" if short else f"{low} to {high}"


def draw(path, rows, tolerance, share, label):
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as plt
        import matplotlib.ticker
    except ImportError:
        raise InputError("the picture needs matplotlib (python3 -m pip install matplotlib)")
    lengths = np.array([row["length"] for row in rows])
    errors = 100 * np.array([row["error"] for row in rows])
    layers = [row["layer"] for row in rows]
    pins = np.array([row["pins"] for row in rows])
    used_layers = [layer for layer in LAYERS if layer in layers]
    colours = plt.get_cmap("tab10")

    figure, axes = plt.subplots(1, 3, figsize=(16, 5), gridspec_kw={"width_ratios": [2.2, 1, 1]})
    limit = max(60.0, min(150.0, np.percentile(np.abs(errors), 99.5)))

    # Residual against routed length, by layer
    plot = axes[0]
    for index, layer in enumerate(used_layers):
        mask = np.array([name == layer for name in layers])
        plot.scatter(lengths[mask], np.clip(errors[mask], -limit, limit), s=2, alpha=0.4,
                     color=colours(index), label=f"{layer} ({mask.sum()})", rasterized=True)
    plot.axhspan(-100 * tolerance, 100 * tolerance, color="0.85", zorder=0)
    plot.axhline(0, color="0.3", linewidth=0.8)
    plot.set_xscale("log")
    ticks = [tick for tick in (20, 30, 50, 100, 200, 500, 1000, 2000) if tick <= max(lengths.max(), 20) * 1.5]
    plot.set_xticks(ticks, [str(tick) for tick in ticks])
    plot.xaxis.set_minor_formatter(matplotlib.ticker.NullFormatter())
    plot.set_ylim(-limit, limit)
    plot.set_xlabel("routed length (um)")
    plot.set_ylabel("estimate / extracted - 1 (%)")
    plot.set_title(f"{label}{len(rows)} nets over 20 um, {100 * share:.1f}% within {100 * tolerance:g}%")
    plot.legend(title="layer with most length", markerscale=5, fontsize=8, loc="upper right")

    # Spread by layer and by pin count
    plot = axes[1]
    groups = [errors[np.array([name == layer for name in layers])] for layer in used_layers]
    plot.boxplot(groups, showfliers=False, whis=(5, 95))
    plot.set_xticks(range(1, len(used_layers) + 1), used_layers)
    plot.axhspan(-100 * tolerance, 100 * tolerance, color="0.85", zorder=0)
    plot.set_xlabel("layer with most length")
    plot.set_title("by layer (box 25-75%, whiskers 5-95%)")
    plot = axes[2]
    names = []
    groups = []
    for low, high in PIN_BINS:
        mask = (pins >= low) & ((pins <= high) if high is not None else True)
        if mask.any():
            names.append(bin_label(low, high, short=True))
            groups.append(errors[mask])
    plot.boxplot(groups, showfliers=False, whis=(5, 95))
    plot.set_xticks(range(1, len(names) + 1), names)
    plot.axhspan(-100 * tolerance, 100 * tolerance, color="0.85", zorder=0)
    plot.set_xlabel("pins on the net")
    plot.set_title("by pin count")
    for plot in axes[1:]:
        plot.set_ylim(-limit, limit)
        plot.axhline(0, color="0.3", linewidth=0.8)

    figure.tight_layout()
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(path, dpi=110)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True, help="write_net_caps output after estimate_parasitics -global_routing")
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed block")
    parser.add_argument("--routed", required=True,
                        help="write_net_layers output of the routed block, whose lengths select the nets")
    parser.add_argument("--min-length", type=float, default=20.0, help="um")
    parser.add_argument("--tolerance", type=float, default=0.15)
    parser.add_argument("--share", type=float, default=0.90)
    parser.add_argument("--worst", type=int, default=15, help="nets to list")
    parser.add_argument("--picture", help="PNG of the residual to write")
    parser.add_argument("--label", default="", help="run name for the picture's title")
    args = parser.parse_args()

    try:
        estimate = read_estimate(args.estimate)
        extracted = read_spef(args.spef)
        routes = read_routes(args.routed)
    except InputError as error:
        print(f"check_cap_correlation: {error}")
        return 1

    # Wire capacitance on both sides: the estimate's wire term and the SPEF's
    # ground and coupling capacitors, each coupling capacitor in full.
    long_nets = sorted(name for name, route in routes.items() if route["length"] > args.min_length)
    if not long_nets:
        print(f"check_cap_correlation: no net is longer than {args.min_length} um")
        return 1
    rows = []
    missing = []
    for name in long_nets:
        if name not in estimate or name not in extracted or extracted[name]["cap"] <= 0:
            missing.append(name)
            continue
        rows.append({"name": name, "length": routes[name]["length"], "layer": routes[name]["layer"],
                     "type": routes[name]["type"], "pins": extracted[name]["pins"], "vias": routes[name]["vias"],
                     "estimated": estimate[name]["estimated"],
                     "estimate": estimate[name]["cap"], "extracted": extracted[name]["cap"],
                     "error": estimate[name]["cap"] / extracted[name]["cap"] - 1})
    totals = [name for name in long_nets if name in extracted
              and abs(extracted[name]["total"] - extracted[name]["cap"]) > 0.01 * extracted[name]["cap"] + 1e-6]

    errors = np.array([row["error"] for row in rows])
    within = int(np.count_nonzero(np.abs(errors) <= args.tolerance))
    share = within / len(long_nets)
    print(f"nets longer than {args.min_length:g} um: {len(long_nets)}, lengths from the routed block")
    print("extracted: sum of the *CAP entries of each *D_NET (ground and coupling), no pin capacitance")
    print("estimated: wire capacitance of estimate_parasitics, no pin capacitance")
    if len(errors):
        print(f"estimate / extracted - 1: median {100 * np.median(errors):+.1f}%, "
              f"10th percentile {100 * np.percentile(errors, 10):+.1f}%, "
              f"90th percentile {100 * np.percentile(errors, 90):+.1f}%")
    if totals:
        print(f"note: {len(totals)} nets have a *D_NET total more than 1% away from the sum of their capacitors")
    if missing:
        print(f"{len(missing)} long nets have no estimate or no extracted capacitance, and count as outside: "
              f"{' '.join(missing[:5])}")
    print(f"within {100 * args.tolerance:g}%: {within} of {len(long_nets)} ({100 * share:.1f}%, target {100 * args.share:g}%)")

    # Distributions
    heading = f"{'nets':>6s} {'within':>8s} {'median':>8s} {'10th':>8s} {'90th':>8s}"
    lengths = np.array([row["length"] for row in rows])
    print(f"\nby routed length\n{'length (um)':16s} {heading}")
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        mask = (lengths > low) & ((lengths <= high) if high is not None else True)
        name = f"over {low}" if high is None else f"{low} to {high}"
        print(f"{name:16s} {summary(errors[mask], args.tolerance)}")
    layers = np.array([row["layer"] for row in rows])
    print(f"\nby layer with most of the routed length\n{'layer':16s} {heading}")
    for layer in LAYERS:
        mask = layers == layer
        if mask.any():
            print(f"{layer:16s} {summary(errors[mask], args.tolerance)}")
    pins = np.array([row["pins"] for row in rows])
    print(f"\nby pins on the net\n{'pins':16s} {heading}")
    for low, high in PIN_BINS:
        mask = (pins >= low) & ((pins <= high) if high is not None else True)
        print(f"{bin_label(low, high):16s} {summary(errors[mask], args.tolerance)}")
    def by_bins(title, label, values, bins):
        print(f"\n{title}\n{label:16s} {heading}")
        for low, high in zip(bins, bins[1:]):
            mask = (values >= low) & ((values < high) if high is not None else True)
            name = f"{low:g} and more" if high is None else f"{low:g} to {high:g}"
            print(f"{name:16s} {summary(errors[mask], args.tolerance)}")
    if all(row["vias"] is not None for row in rows):
        by_bins("by vias per 10 um of routed wire", "vias", np.array([10 * row["vias"] / row["length"] for row in rows]),
                VIA_BINS)
    else:
        print("\nby vias: the routed table has no via columns")
    if all(row["estimated"] is not None for row in rows):
        by_bins("by the estimate's length, pin stubs included, over the routed length", "ratio",
                np.array([row["estimated"] / row["length"] for row in rows]), RATIO_BINS)
    else:
        print("\nby length ratio: the estimate has no length by layer")
    kinds = np.array([row["type"] for row in rows])
    print(f"\nby net type\n{'type':16s} {heading}")
    for kind in ("signal", "clock"):
        print(f"{kind:16s} {summary(errors[kinds == kind], args.tolerance)}")

    print(f"\nworst {min(args.worst, len(rows))} nets")
    print(f"{'net':40s} {'length_um':>10s} {'layer':>6s} {'pins':>5s} {'estimate_ff':>12s} {'extracted_ff':>12s} {'error':>8s}")
    for row in sorted(rows, key=lambda row: -abs(row["error"]))[:args.worst]:
        print(f"{row['name']:40s} {row['length']:10.1f} {row['layer']:>6s} {row['pins']:5d} {row['estimate']:12.3f} "
              f"{row['extracted']:12.3f} {100 * row['error']:+7.1f}%")

    drawn = True
    if args.picture:
        try:
            draw(args.picture, rows, args.tolerance, share, f"{args.label}: " if args.label else "")
            print(f"\npicture: {args.picture}")
        except InputError as error:
            print(f"\ncheck_cap_correlation: {error}")
            drawn = False

    if share < args.share:
        print(f"\nFAIL: {100 * share:.1f}% of the long nets are within {100 * args.tolerance:g}%, below {100 * args.share:g}%")
        return 1
    if not drawn:
        print("\nFAIL: the picture was not written")
        return 1
    print(f"\nPASS: {100 * share:.1f}% of the long nets are within {100 * args.tolerance:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
