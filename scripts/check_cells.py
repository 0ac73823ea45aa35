#!/usr/bin/env python3
"""Reports the kit's cell lists and Vt rule, and holds the routed block to them."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from defparse import read_def, read_lef  # noqa: E402


class CheckError(Exception):
    pass


def cell_classes(kit):
    classes = {kit["tap_cell"]: "tap", kit["tie_high"][0]: "tie", kit["tie_low"][0]: "tie"}
    # Fill comes in each threshold flavour, since the placer fills a gap
    # beside an SLVT or RVT cell with that flavour's filler (DPL-0050)
    for name in kit["fill_cells"]:
        for flavour in ("_L", "_R", "_SL"):
            classes[re.sub(r"_(L|R|SL)$", flavour, name)] = "fill"
    for name in kit["macros"]:
        classes[name] = "macro"
    return classes


def allowed(master, kit, known):
    """None when the master may be used, else the reason."""
    if master not in known:
        return "not a cell of the kit"
    if master in cell_classes(kit):
        return None
    if master in kit["scan_twins"].values() or master in kit["clock_gates"]:
        return None
    for pattern in kit["dont_use"]:
        if fnmatch.fnmatchcase(master, pattern):
            return f"matches dont_use {pattern}"
    return None


def clock_drivers(design, masters, clock_ports):
    """Each cell that drives a net of a clock network, traced from the clock ports."""
    pins_of = {}
    loads = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            pins_of.setdefault(component, {})[pin] = net
            loads.setdefault(net, []).append((component, pin))

    drivers = {}
    pending = [design.pins[port].net for port in clock_ports if port in design.pins and design.pins[port].net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in loads.get(net, []):
            master = masters.get(design.components[component].master)
            if master is None:
                raise CheckError(f"no LEF for {design.components[component].master}")
            info = master.pins.get(pin, {})
            if info.get("direction") != "INPUT":
                continue
            if master.name.startswith("ICG"):
                if pin != "CLK":
                    continue
            elif info.get("use") == "CLOCK" or master.kind.startswith("BLOCK"):
                continue
            for output, output_info in master.pins.items():
                net_out = pins_of.get(component, {}).get(output)
                if output_info.get("direction") == "OUTPUT" and net_out:
                    drivers[component] = (master.name, net_out)
                    pending.append(net_out)
    return drivers, seen


def print_setup(kit, dont_use_file):
    """The generated lists and the Vt rule, as the kit set-up wrote them."""
    rows = [line.split("\t") for line in Path(dont_use_file).read_text().splitlines()[1:] if line.strip()]
    if not rows or any(len(row) != 2 for row in rows):
        raise CheckError(f"{dont_use_file}: no pattern and reason rows")
    if [row[0] for row in rows] != kit["dont_use"]:
        raise CheckError(f"{dont_use_file} and the kit's dont_use list differ")
    print("don't-use patterns:")
    for pattern, reason in rows:
        print(f"  {pattern:16}  {reason}")
    print(f"clock buffers: {' '.join(kit['clock_buffers'])} (root {kit['clock_root_buffer']})")
    print(f"clock balance buffers (planned tree only): {' '.join(kit['clock_balance_buffers'])}")
    print(f"clock gates: {' '.join(kit['clock_gates'])}")
    print(f"clock inverters: {' '.join(kit['clock_inverters'])}")
    print(f"hold buffers (the only buffers of hold repair): {' '.join(kit['hold_buffers'])}")
    rule = kit["vt_rule"]
    limits = ", ".join(f"{vt} at most {share:.0%}" for vt, share in rule["max_share"].items())
    print(f"Vt rule: {rule['first']} first, {' '.join(rule['repair'])} for repair, "
          f"{' '.join(rule['loaded_only'])} only where named; {limits}")


def print_use(counts, kit, classes):
    """Instances of each list, and of each Vt flavour."""
    lists = {
        "clock buffers": set(kit["clock_buffers"]) | {kit["clock_root_buffer"]},
        "clock inverters": set(kit["clock_inverters"]),
        "clock balance buffers": set(kit["clock_balance_buffers"]),
        "clock gates": set(kit["clock_gates"]),
        "hold buffers": set(kit["hold_buffers"]),
        "scan flops": set(kit["scan_twins"].values()),
    }
    print("use of the lists (a master can stand in more than one):")
    for name, masters in lists.items():
        used = {master: count for master, count in counts.items() if master in masters}
        detail = ", ".join(f"{master} {count}" for master, count in sorted(used.items()))
        print(f"  {name}: {sum(used.values())} instances{': ' + detail if detail else ''}")
    flavours = {}
    for master, count in counts.items():
        if classes.get(master) in ("fill", "tap", "macro"):
            continue
        for vt, suffix in kit["vt_suffix"].items():
            if master.endswith("_ASAP7_75t_" + suffix):
                flavours[vt] = flavours.get(vt, 0) + count
    print("standard cells by Vt flavour (fill, decap and taps not counted): "
          + ", ".join(f"{vt} {flavours.get(vt, 0)}" for vt in kit["vt_suffix"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/voghera_mshr/final.def")
    parser.add_argument("--kit", default="build/kit/kit.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--dont-use", help="the kit's don't-use list with reasons (default dont_use.tsv beside the kit)")
    args = parser.parse_args()

    kit = json.loads(Path(args.kit).read_text())
    print_setup(kit, args.dont_use or Path(args.kit).with_name("dont_use.tsv"))
    clock_ports = [clock["port"] for clock in json.loads(Path(args.design).read_text())["clocks"]]
    masters = read_lef(kit["cell_lefs"] + kit["macro_lefs"])
    design = read_def(args.def_file)
    declared = re.search(r"^COMPONENTS (\d+) ;", Path(args.def_file).read_text(), re.M)
    if not declared or int(declared.group(1)) != len(design.components) or not design.components:
        raise CheckError(f"{args.def_file}: {len(design.components)} components read, {declared.group(1) if declared else 'none'} declared")
    failures = []

    # Counts by master
    counts = {}
    for component in design.components.values():
        counts[component.master] = counts.get(component.master, 0) + 1
    classes = cell_classes(kit)
    print(f"{args.def_file}: {len(design.components)} instances of {len(counts)} masters")
    for master in sorted(counts):
        reason = allowed(master, kit, masters)
        print(f"  {counts[master]:7}  {master}  {classes.get(master, '')}")
        if reason:
            failures.append(f"{counts[master]} x {master}: {reason}")
    print_use(counts, kit, classes)

    # Hold repair's own cells, by their OpenROAD names. The hold step itself
    # fails on any cell outside the hold buffers, but a later setup or
    # electrical repair may size one, so another master here is only held to
    # the don't-use list above.
    hold = {}
    for component in design.components.values():
        if re.fullmatch(r"hold\d+", component.name):
            hold[component.master] = hold.get(component.master, 0) + 1
    resized = {master: count for master, count in hold.items() if master not in kit["hold_buffers"]}
    print(f"hold repair cells: {sum(hold.values())}"
          + (", " + ", ".join(f"{master} {count}" for master, count in sorted(hold.items())) if hold else ""))
    if resized:
        print(f"  {sum(resized.values())} of them on masters outside the hold buffers")

    # Clock network
    clock_gates = set(kit["clock_gates"])
    clock_cells = (set(kit["clock_buffers"]) | set(kit["clock_inverters"]) | {kit["clock_root_buffer"]}
                   | set(kit["clock_balance_buffers"]) | clock_gates)
    drivers, nets = clock_drivers(design, masters, clock_ports)
    bad_drivers = {}
    for component, (master, net) in drivers.items():
        if master not in clock_cells:
            bad_drivers.setdefault(master, []).append(f"{component} -> {net}")
    gates = sum(1 for master, _ in drivers.values() if master in clock_gates)
    print(f"clock network from {', '.join(clock_ports)}: {len(nets)} nets, {len(drivers) - gates} buffers and inverters, {gates} clock gates")
    for master, where in sorted(bad_drivers.items()):
        failures.append(f"{len(where)} x {master} drive clock nets, not a clock cell ({', '.join(where[:3])})")

    # SLVT share of standard cells, without fill, decap, taps and macros
    suffix = "_" + kit["vt_suffix"]["SLVT"]
    standard = [component.master for component in design.components.values() if classes.get(component.master) not in ("fill", "tap", "macro")]
    slvt = sum(1 for master in standard if master.endswith(suffix))
    limit = kit["vt_rule"]["max_share"]["SLVT"]
    share = slvt / len(standard) if standard else 0.0
    print(f"SLVT: {slvt} of {len(standard)} standard cells (fill, decap and taps not counted) = {share:.1%}, limit {limit:.0%}")
    if share > limit:
        failures.append(f"SLVT share {share:.1%} is over {limit:.0%}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_cells: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_cells: FAIL, could not run: {error}")
        sys.exit(1)
