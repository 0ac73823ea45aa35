#!/usr/bin/env python3
"""Writes the ASAP7 kit set-up into build/kit from the installed platform."""

import argparse
import csv
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

# Bars added to the platform's own list, which is read from its config.mk
DONT_USE = [
    ("DFFHQx4_*", "no scan twin (Q output, the SDFH cells have only QN)"),
    ("DFFLQx4_*", "no scan twin"),
    ("DFFLQN*", "falling-edge flops: every register is meant to run on the rising edge"),
    ("DHLx*", "latches: no scan twin and no latch in the design"),
    ("DLLx*", "latches: no scan twin and no latch in the design"),
    ("BUFx24_*", "oversized driver, larger than any net in the block needs"),
    ("*_ASAP7_75t_R", "RVT is kept only for cells that the RTL instantiates by name"),
]

# Cells that may build the clock tree, first Vt only.
CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L",
                 "BUFx12_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]
CLOCK_INVERTERS = ["INVx4_ASAP7_75t_L", "INVx6_ASAP7_75t_L", "INVx8_ASAP7_75t_L",
                   "INVx11_ASAP7_75t_L", "INVx13_ASAP7_75t_L"]
CLOCK_ROOT_BUFFER = "BUFx16f_ASAP7_75t_L"
# Smaller buffers that a planned tree's sizing may give its leaves and levels,
# to slow an early branch down; the tree builder does not pick them.
CLOCK_BALANCE_BUFFERS = ["BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L"]
# Clock gates: ICGx1 in RVT as the RTL names it, and the sizes that a planned
# tree gives its gates and their copies. The platform's list bars ICG* from
# repair, so only synthesis and the tree place them.
CLOCK_GATES = [f"ICGx{size}_ASAP7_75t_{vt}" for vt in ("L", "R") for size in range(1, 6)]

# The only buffers that hold repair may insert or size. BUFx2 is the smallest
# buffer that the platform allows and gives the most delay per area, and the
# larger two let repair size a buffer that drives several loads. LVT is the
# slowest Vt that repair may use. The flow also takes the first for port and
# scan-out buffers.
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L", "BUFx4_ASAP7_75t_L"]

# driver of the pins that one net has on one macro
MACRO_PIN_BUFFER = "BUFx12f_ASAP7_75t_L"

# Scan twins of the flops that synthesis may use.
SCAN_TWINS = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}
# Flops that stay off the chains: the asynchronous assert of the reset synchronisers.
SCAN_EXEMPT = ["DFFASRHQNx1"]

VT_SUFFIX = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
# LVT is mapped first and gives the flops and clock cells. Timing repair may
# swap to SLVT, up to a quarter of the cells, where LVT cannot close the slow
# corner. RVT is read only for the cells that the RTL and the SDC name (the
# clock gate, the port driver) and is otherwise on the don't-use list,
# because its cells are too slow for the core's clock at SS.
VT_RULE = {
    "first": "LVT",
    "repair": ["SLVT"],
    "loaded_only": ["RVT"],
    "max_share": {"SLVT": 0.25},
}
# Liberty groups read for RVT
LOADED_ONLY_GROUPS = ["INVBUF", "SEQ"]

LIB_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
              ("SIMPLE", "211120"), ("SEQ", "220123")]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")


def platform_dont_use(platform):
    """DONT_USE_CELLS as the platform's config.mk sets and extends it."""
    patterns = []
    for line in (platform / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=|\?=|:=)\s*(.*)", line)
        if match:
            if match.group(1) != "+=":
                patterns = []
            patterns += match.group(2).split()
    if not patterns:
        sys.exit(f"generate_kit: no DONT_USE_CELLS in {platform / 'config.mk'}")
    return patterns


def unpack(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as src, open(target, "wb") as dst:
            shutil.copyfileobj(src, dst)
    else:
        shutil.copyfile(source, target)


def liberty_pins(path):
    text = path.read_text()
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)", text):
        rest = text[match.end():match.end() + 2000]
        direction = re.search(r"direction\s*:\s*(\w+)", rest)
        pins[match.group(2)] = direction.group(1) if direction else None
    return pins


def lef_pins(path, macro):
    text = path.read_text()
    body = text[text.index(f"MACRO {macro}"):text.index(f"END {macro}")]
    pins = {}
    for name, block in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
        direction = re.search(r"DIRECTION (\w+)", block).group(1).lower()
        use = re.search(r"USE (\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        base, _, index = name.partition("[")
        entry = pins.setdefault(base, {"direction": direction, "bits": []})
        if index:
            entry["bits"].append(int(index.rstrip("]")))
    return pins


def blackbox_verilog(macro, pins):
    lines = [f"(* blackbox *)", f"module {macro} ("]
    decls = []
    for name, entry in pins.items():
        direction = "output" if entry["direction"] == "output" else "input"
        if entry["bits"]:
            decls.append(f"  {direction} [{max(entry['bits'])}:{min(entry['bits'])}] {name}")
        else:
            decls.append(f"  {direction} {name}")
    lines.append(",\n".join(decls))
    lines.append(");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--rc-table", required=True, help="the block's layer RC table")
    parser.add_argument("--macros", nargs="+", default=[], help="macro masters of the block")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out).resolve()
    libs_out = out / "lib"
    shutil.rmtree(libs_out, ignore_errors=True)
    for folder in (platform / "lef", platform / "lib/NLDM"):
        if not folder.is_dir():
            sys.exit(f"generate_kit: {folder} is missing")

    # Liberty by corner, run-time copies unpacked
    libs = {}
    vts = [VT_RULE["first"], *VT_RULE["repair"], *VT_RULE["loaded_only"]]
    for corner, tag in CORNERS.items():
        libs[corner] = []
        for vt in vts:
            for group, stamp in LIB_GROUPS:
                if vt in VT_RULE["loaded_only"] and group not in LOADED_ONLY_GROUPS:
                    continue
                name = f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{stamp}.lib"
                source = platform / "lib/NLDM" / name
                if not source.exists():
                    source = source.with_name(name + ".gz")
                if not source.exists():
                    sys.exit(f"generate_kit: no Liberty {name} in the platform")
                target = libs_out / name
                unpack(source, target)
                libs[corner].append(str(target))
    # The macros have one typical view. Each corner reads its own copy under
    # its own library name, since a library name can be loaded only once.
    macro_libs = {corner: [] for corner in CORNERS}
    for macro in args.macros:
        source = platform / "lib/NLDM" / f"{macro}.lib"
        text = source.read_text()
        if not re.search(rf"^\s*library\s*\(\s*{macro}\s*\)", text, re.M):
            sys.exit(f"generate_kit: {source} does not name its library {macro}")
        for corner in CORNERS:
            target = libs_out / f"{macro}_{corner}.lib"
            target.write_text(re.sub(rf"^(\s*library\s*\(\s*){macro}(\s*\))", rf"\g<1>{macro}_{corner}\g<2>", text, count=1, flags=re.M))
            macro_libs[corner].append(str(target))

    # LEF
    tech_lef = platform / "lef/asap7_tech_1x_201209.lef"
    cell_lefs = [platform / f"lef/asap7sc7p5t_28_{VT_SUFFIX[vt]}_1x_220121a.lef" for vt in vts]
    macro_lefs = [platform / f"lef/{macro}.lef" for macro in args.macros]
    for path in [tech_lef, *cell_lefs, *macro_lefs]:
        if not path.exists():
            sys.exit(f"generate_kit: {path} is missing")

    # Black-box models of the macros, from the LEF, checked against the Liberty
    models = []
    for macro, lef, lib in zip(args.macros, macro_lefs, macro_libs["typical"]):
        pins = lef_pins(lef, macro)
        lib_pins = liberty_pins(Path(lib))
        for name, entry in pins.items():
            if lib_pins.get(name) != entry["direction"]:
                sys.exit(f"generate_kit: {macro}/{name} is {entry['direction']} in the LEF and {lib_pins.get(name)} in the Liberty")
        model = out / "macros" / f"{macro}.v"
        model.parent.mkdir(parents=True, exist_ok=True)
        model.write_text(blackbox_verilog(macro, pins))
        models.append(str(model))

    # Layer RC from the committed table
    rc_rows = []
    with open(args.rc_table) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rc_rows.append(row)
    if not rc_rows:
        sys.exit(f"generate_kit: {args.rc_table} has no rows")
    rc_lines = []
    for row in rc_rows:
        kind, name = row["kind"], row["name"]
        res = float(row["resistance_kohm_per_um"])
        if kind == "layer":
            rc_lines.append(f"set_layer_rc -layer {name} -resistance {res:.6e} -capacitance {float(row['capacitance_ff_per_um']):.6e}")
        elif kind == "via":
            rc_lines.append(f"set_layer_rc -via {name} -resistance {res:.6e}")
        elif kind == "wire":
            rc_lines.append(f"set_wire_rc -{name} -resistance {res:.6e} -capacitance {float(row['capacitance_ff_per_um']):.6e}")
        else:
            sys.exit(f"generate_kit: unknown row kind {kind} in {args.rc_table}")
    (out / "layer_rc.tcl").write_text("\n".join(rc_lines) + "\n")

    # Don't-use list with reasons: the platform's, then ours
    dont_use = [(pattern, "platform list") for pattern in platform_dont_use(platform)]
    dont_use += [entry for entry in DONT_USE if entry[0] not in dict(dont_use)]
    with open(out / "dont_use.tsv", "w") as handle:
        handle.write("pattern\treason\n")
        for pattern, reason in dont_use:
            handle.write(f"{pattern}\t{reason}\n")

    kit = {
        "platform": str(platform),
        "tech_lef": str(tech_lef),
        "cell_lefs": [str(path) for path in cell_lefs],
        "macro_lefs": [str(path) for path in macro_lefs],
        "macro_models": models,
        "macros": args.macros,
        "libs": libs,
        "macro_libs": macro_libs,
        "dont_use": [pattern for pattern, _ in dont_use],
        "clock_buffers": CLOCK_BUFFERS,
        "clock_inverters": CLOCK_INVERTERS,
        "clock_root_buffer": CLOCK_ROOT_BUFFER,
        "clock_balance_buffers": CLOCK_BALANCE_BUFFERS,
        "clock_gates": CLOCK_GATES,
        "hold_buffers": HOLD_BUFFERS,
        "macro_pin_buffer": MACRO_PIN_BUFFER,
        "scan_twins": {f"{flop}_ASAP7_75t_{VT_SUFFIX[vt]}": f"{twin}_ASAP7_75t_{VT_SUFFIX[vt]}"
                       for flop, twin in SCAN_TWINS.items() for vt in ("LVT", "SLVT")},
        "scan_exempt": [f"{flop}_ASAP7_75t_{VT_SUFFIX[vt]}" for flop in SCAN_EXEMPT for vt in ("LVT", "SLVT")],
        "vt_rule": VT_RULE,
        "vt_suffix": VT_SUFFIX,
        "site": "asap7sc7p5t",
        "tap_cell": "TAPCELL_ASAP7_75t_L",
        "tap_distance_um": 25,
        "tie_high": ["TIEHIx1_ASAP7_75t_L", "H"],
        "tie_low": ["TIELOx1_ASAP7_75t_L", "L"],
        "fill_cells": ["FILLERxp5_ASAP7_75t_L", "FILLER_ASAP7_75t_L", "DECAPx1_ASAP7_75t_L",
                       "DECAPx2_ASAP7_75t_L", "DECAPx4_ASAP7_75t_L", "DECAPx6_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L"],
        "signal_layers": SIGNAL_LAYERS,
        "clock_layers": CLOCK_LAYERS,
        "tracks": str(platform / "openRoad/make_tracks.tcl"),
        "layer_rc": str(out / "layer_rc.tcl"),
        "voltage": {"slow": 0.63, "typical": 0.70, "fast": 0.77},
    }
    synth_tag = f"_{VT_RULE['first']}_SS_"
    kit["synth_libs"] = [path for path in libs["slow"] if synth_tag in path]
    kit["synth_dff_lib"] = next(path for path in kit["synth_libs"] if "_SEQ_" in path)
    (out / "kit.json").write_text(json.dumps(kit, indent=1) + "\n")

    with open(out / "kit.tcl", "w") as handle:
        for key, value in kit.items():
            if isinstance(value, dict):
                for sub, item in value.items():
                    item = tcl_list(item) if isinstance(item, (list, tuple)) else item
                    if isinstance(item, dict):
                        item = tcl_list(f"{k} {v}" for k, v in item.items())
                    handle.write(f"set kit({key},{sub}) {item}\n")
            elif isinstance(value, (list, tuple)):
                handle.write(f"set kit({key}) {tcl_list(value)}\n")
            else:
                handle.write(f"set kit({key}) {{{value}}}\n")
    print(f"generate_kit: wrote {out}")


if __name__ == "__main__":
    main()
