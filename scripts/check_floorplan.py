#!/usr/bin/env python3
"""Holds a placed design to the floorplan and scan targets of its flow settings, and a routed one to its utilisation."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from defparse import read_def, read_lef  # noqa: E402

LAYER_ORDER = [f"M{n}" for n in range(1, 10)]


class Findings:
    """Failures by rule; each rule prints its first ten and a count of the rest."""

    def __init__(self):
        self.items = []
        self.counts = {}

    def add(self, rule, message):
        self.counts[rule] = self.counts.get(rule, 0) + 1
        if self.counts[rule] <= 10:
            self.items.append(f"{rule}: {message}")

    def total(self):
        return sum(self.counts.values())


def boxes(design, masters):
    """Each placed component's box in DEF units."""
    result = {}
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise SystemExit(f"check_floorplan: no LEF for {component.master}")
        width, height = master.width * design.units, master.height * design.units
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[component.name] = (component.x, component.y, component.x + width, component.y + height)
    return result


def core_box(design):
    if not design.rows:
        raise SystemExit("check_floorplan: the DEF has no rows")
    left = min(row["x"] for row in design.rows)
    bottom = min(row["y"] for row in design.rows)
    right = max(row["x"] + row["count"] * row["step"] for row in design.rows)
    top = max(row["y"] for row in design.rows)
    return left, bottom, right, top


def check_outline(design, masters, box, settings, findings):
    units = design.units
    left, bottom, right, top = core_box(design)
    top += settings["row_um"] * units
    width, height = (right - left) / units, (top - bottom) / units
    aspect = width / height
    if abs(aspect - settings["aspect"]) > 0.02 * settings["aspect"]:
        findings.add("outline", f"core is {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, target {settings['aspect']}")
    for name, target in (("width", settings["core_width_um"]), ("height", settings["core_height_um"])):
        actual = width if name == "width" else height
        if abs(actual - target) > 0.5:
            findings.add("outline", f"core {name} {actual:.2f} um, the settings derive {target:.2f} um")
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
        elif master.kind.startswith("CORE") and not master.kind.startswith(("CORE WELLTAP", "CORE SPACER")):
            cell_area += area
    return (cell_area + macro_area) / (width * height)


def check_utilisation(utilisation, settings, routed, findings):
    """The routed database within the tolerance of the target, a placement at or under its bound."""
    if routed:
        low = settings["utilisation"] - settings["utilisation_tolerance"]
        high = settings["utilisation"] + settings["utilisation_tolerance"]
        if not low <= utilisation <= high:
            findings.add("utilisation", f"routed {utilisation:.3f} of the core, outside {low:.3f} to {high:.3f}")
    elif utilisation > settings["placed_max_utilisation"]:
        findings.add("utilisation", f"{utilisation:.3f} of the core, above the placed bound {settings['placed_max_utilisation']}")


def check_keepouts(design, masters, box, settings, findings):
    halo = settings["macro_halo_um"] * design.units
    macros = [name for name, component in design.components.items() if masters[component.master].kind.startswith("BLOCK")]
    zones = [(name, (box[name][0] - halo, box[name][1] - halo, box[name][2] + halo, box[name][3] + halo)) for name in macros]
    count = 0
    for name, component in design.components.items():
        if name in macros or not component.status:
            continue
        x0, y0, x1, y1 = box[name]
        for macro, (m0, n0, m1, n1) in zones:
            if x0 < m1 and m0 < x1 and y0 < n1 and n0 < y1:
                count += 1
                if count <= 5:
                    findings.add("keep-out", f"{name} lies in the keep-out of {macro}")
                break
    if count > 5:
        findings.add("keep-out", f"{count - 5} more cells lie in macro keep-outs")


def check_pins(design, settings, findings):
    x0, y0, x1, y1 = design.die
    tolerance = 0.25 * design.units
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in settings["pin_sides"] if re.fullmatch(rule["pattern"], pin.name)), None)
        if rule is None:
            findings.add("pins", f"{pin.name} matches no pin rule")
            continue
        side = {"west": abs(pin.x - x0) <= tolerance, "east": abs(pin.x - x1) <= tolerance,
                "south": abs(pin.y - y0) <= tolerance, "north": abs(pin.y - y1) <= tolerance}
        if not side[rule["side"]]:
            findings.add("pins", f"{pin.name} at ({pin.x / design.units:.2f}, {pin.y / design.units:.2f}) is not on the {rule['side']} edge")
        if pin.layer not in rule["layers"]:
            findings.add("pins", f"{pin.name} is on {pin.layer}, the rule allows {rule['layers']}")
        if "x_range_um" in rule:
            low, high = rule["x_range_um"]
            if not low * design.units <= pin.x <= high * design.units:
                findings.add("pins", f"{pin.name} at x {pin.x / design.units:.2f} um lies outside {low:.2f} to {high:.2f} um")


def check_macros(design, masters, box, settings, findings):
    units = design.units
    left, bottom, right, top = core_box(design)
    top += settings["row_um"] * units
    site = settings["site_um"] * units
    grid = settings["macro_grid_um"] * units
    macros = {name: component for name, component in design.components.items() if masters[component.master].kind.startswith("BLOCK")}
    claimed = set()
    order = []
    for group in settings["macro_groups"]:
        members = sorted(name for name in macros if re.fullmatch(group["regex"], name))
        if len(members) != group["count"]:
            findings.add("macros", f"group {group['name']} has {len(members)} macros, expected {group['count']}")
        claimed.update(members)
        rows = {"north": 0, "south": 0}
        for name in members:
            x0, y0, x1, y1 = box[name]
            if abs(y0 - bottom) <= grid / 2:
                rows["south"] += 1
            elif abs(top - y1) < grid:
                rows["north"] += 1
            else:
                findings.add("macros", f"{name} stands in neither the north nor the south row")
        for row, count in group["rows"].items():
            if rows[row] != count:
                findings.add("macros", f"group {group['name']} has {rows[row]} macros in the {row} row, expected {count}")
        if members:
            order.append((group["name"], min(box[name][0] for name in members)))
    for name in macros:
        if name not in claimed:
            findings.add("macros", f"{name} belongs to no macro group")
    names = [name for name, _ in sorted(order, key=lambda entry: entry[1])]
    expected = [group["name"] for group in settings["macro_groups"] if group["name"] in names]
    if [name for name in names if name in expected] != [name for name in expected]:
        findings.add("macros", f"groups run {names} from west to east, expected {expected}")

    # Back to back: R0 faces west with an MY partner abutting on its east side
    for name, component in macros.items():
        if component.orient not in ("N", "FN"):
            findings.add("macros", f"{name} is {component.orient}, only R0 and MY keep the pins on a side edge")
            continue
        x0, y0, x1, y1 = box[name]
        if component.orient == "N":
            partner = [other for other, item in macros.items() if item.orient == "FN" and box[other][1] == y0 and 0 <= box[other][0] - x1 < site]
            single = any(re.fullmatch(group["regex"], name) and group.get("single") for group in settings["macro_groups"])
            if not partner and not single:
                findings.add("macros", f"{name} (R0) has no MY partner back to back on its east side")
        else:
            partner = [other for other, item in macros.items() if item.orient == "N" and box[other][1] == y0 and 0 <= x0 - box[other][2] < site]
            if not partner:
                findings.add("macros", f"{name} (MY) has no R0 partner back to back on its west side")


def driver_map(design, masters):
    """Net of every component pin, and the output pin that drives each net."""
    pin_net = {}
    drivers = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            pin_net[(component, pin)] = net
            master = masters[design.components[component].master]
            if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (component, pin)
    return pin_net, drivers


def trace_clock(design, pin_net, drivers, component, masters):
    net = pin_net.get((component, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        for name, pin in design.nets.get(net, []):
            if name == "PIN" and design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        cell = driver[0]
        pins = masters[design.components[cell].master].pins
        net = pin_net.get((cell, "CLK")) if "CLK" in pins else pin_net.get((cell, "A"))
    return None


def check_scan(design, masters, settings, findings):
    twins = set(settings["scan_twins"])
    exempt = set(settings["scan_exempt"])
    flop_prefixes = ("DFF", "SDF", "DHL", "DLL")
    pin_net, drivers = driver_map(design, masters)
    loads = {}
    for net, connections in design.nets.items():
        loads[net] = [(component, pin) for component, pin in connections if component != "PIN"]
    port_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                port_net[pin] = net
    for pin in design.pins.values():
        if pin.net and pin.name not in port_net:
            port_net[pin.name] = pin.net

    flops = {}
    for name, component in design.components.items():
        if component.master in twins:
            flops[name] = trace_clock(design, pin_net, drivers, name, masters)
        elif component.master.startswith(flop_prefixes) and component.master not in exempt:
            findings.add("scan", f"{name} is a {component.master}, not a scan flop")

    def first_stage(name):
        """Samples a register of another clock, directly or through a little logic."""
        frontier = [pin_net.get((name, "D"))]
        for _ in range(4):
            following = []
            for net in frontier:
                driver = drivers.get(net)
                if driver is None:
                    continue
                cell = driver[0]
                if cell in flops:
                    if flops[cell] != flops[name]:
                        return True
                    continue
                pins = masters[design.components[cell].master].pins
                following += [pin_net.get((cell, pin)) for pin, info in pins.items() if info["direction"] == "INPUT"]
            frontier = [net for net in following if net]
        return False

    inputs = sorted((pin for pin in design.pins if re.fullmatch(r"scan_in\[\d+\]", pin)), key=lambda p: int(p[8:-1]))
    on_chain = {}
    for port in inputs:
        index = int(port[8:-1])
        chain = []
        net = port_net.get(port)
        seen = set()
        ended = False
        while net and not ended:
            # The next register, through any buffer tree that repair added
            frontier, found = [net], None
            while frontier and not found:
                current = frontier.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                if current == port_net.get(f"scan_out[{index}]"):
                    ended = True
                    break
                for cell, pin in loads.get(current, []):
                    if pin == "SI" and cell in flops:
                        found = cell
                        break
                    if pin == "A" and design.components[cell].master.startswith("BUF"):
                        frontier.append(pin_net.get((cell, "Y")))
            if found:
                chain.append(found)
                net = pin_net.get((found, "QN"))
            else:
                net = None
        if not ended:
            findings.add("scan", f"chain {index} from {port} does not reach scan_out[{index}]")
        clocks = {flops[flop] for flop in chain}
        expected = settings["scan_chain_clocks"][0] if index == 0 else None
        if index == 0 and clocks - {expected}:
            findings.add("scan", f"chain 0 holds registers of {sorted(c or 'no clock' for c in clocks)}, only {expected} belongs there")
        if index > 0 and len(clocks) > 1:
            findings.add("scan", f"chain {index} mixes clocks {sorted(c or 'no clock' for c in clocks)}")
        if index > 0 and clocks & {settings["scan_chain_clocks"][0]}:
            findings.add("scan", f"chain {index} holds {settings['scan_chain_clocks'][0]} registers, which belong on chain 0")
        if chain and first_stage(chain[-1]):
            findings.add("scan", f"chain {index} ends on {chain[-1]}, a synchroniser's first stage")
        for flop in chain:
            if flop in on_chain:
                findings.add("scan", f"{flop} is on chains {on_chain[flop]} and {index}")
            on_chain[flop] = index
    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        findings.add("scan", f"{len(missing)} scan flops are on no chain, for example {missing[:3]}")
    return len(inputs), len(on_chain)


def check_layers(design, settings, text, findings):
    top = settings["signal_layers"][1]
    if LAYER_ORDER.index(top) > LAYER_ORDER.index("M7"):
        findings.add("layers", f"the flow routes signals up to {top}, M7 is the limit")
    for pin in design.pins.values():
        if pin.use not in ("POWER", "GROUND") and pin.layer and LAYER_ORDER.index(pin.layer) > LAYER_ORDER.index(top):
            findings.add("layers", f"signal pin {pin.name} is on {pin.layer}")
    nets = re.search(r"^NETS\b.*?^END NETS", text, re.M | re.S)
    if nets:
        used = set(re.findall(r"(?:ROUTED|NEW) (M\d)", nets.group(0)))
        above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
        if above:
            findings.add("layers", f"signal wires on {above}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", help="a block's build folder, e.g. build/voghera_mshr")
    parser.add_argument("--stage", default="placed",
                        help="the database to read: placed or global_place, or final for the routed utilisation alone")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--kit", default="build/kit/kit.json")
    args = parser.parse_args()
    if args.build:
        def_file = Path(args.def_file or Path(args.build) / f"{args.stage}.def")
        settings_file = Path(args.settings or Path(args.build) / "reports/floorplan_settings.json")
    elif args.def_file and args.settings:
        def_file, settings_file = Path(args.def_file), Path(args.settings)
    else:
        parser.error("give a build folder, or --def and --settings")
    for path in (def_file, settings_file, Path(args.kit)):
        if not path.is_file():
            print(f"check_floorplan: {path} is missing")
            return 2

    settings = json.loads(settings_file.read_text())
    kit = json.loads(Path(args.kit).read_text())
    masters = read_lef([kit["tech_lef"], *kit["cell_lefs"], *kit["macro_lefs"]])
    design = read_def(def_file)
    text = def_file.read_text()
    box = boxes(design, masters)

    findings = Findings()
    routed = args.stage == "final"
    utilisation = check_outline(design, masters, box, settings, findings)
    check_utilisation(utilisation, settings, routed, findings)
    if routed:
        print(f"check_floorplan: {def_file}: routed utilisation {utilisation:.3f}, target {settings['utilisation']} "
              f"within {settings['utilisation_tolerance']}")
    else:
        check_keepouts(design, masters, box, settings, findings)
        check_pins(design, settings, findings)
        check_macros(design, masters, box, settings, findings)
        chains, registers = check_scan(design, masters, settings, findings)
        check_layers(design, settings, text, findings)
        print(f"check_floorplan: {def_file}: utilisation {utilisation:.3f} (bound {settings['placed_max_utilisation']}), "
              f"{chains} chains, {registers} registers on chains")
    for item in findings.items:
        print(f"FAIL {item}")
    for rule, count in findings.counts.items():
        if count > 10:
            print(f"FAIL {rule}: {count - 10} more")
    if findings.items:
        print(f"check_floorplan: {findings.total()} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run must not pass
        print(f"check_floorplan: could not run: {error!r}")
        sys.exit(2)
