#!/usr/bin/env python3
"""Activity of the netlist's flops from an RTL activity file (SAIF or VCD).

Flops keep their RTL names through synthesis (a flop is named for the wire it
drives, plus a $_DFF_..._ suffix for its type), so each one takes the toggle
rate and duty of the RTL bit of the same name. The tool propagates the rest of
the logic from them and the ports.
"""

import argparse
import re
import sys

from workload_activity import TIME_UNITS, ActivityError, read_vcd


def saif_tokens(text):
    """Tokens of a SAIF file: parentheses, strings and words, with escapes undone."""
    for match in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"])+', text):
        token = match.group(0)
        if token not in "()" and not token.startswith('"'):
            token = re.sub(r"\\(.)", r"\1", token)
        yield token


def read_saif(path, scope):
    """{dotted net path under scope: (toggles, time low, time high)} and the
    duration, times in ps."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ActivityError(f"{path}: {error.strerror}")
    tokens = list(saif_tokens(text))
    if tokens[:2] != ["(", "SAIFILE"]:
        raise ActivityError(f"{path}: not a SAIF file")

    scope_parts = [part for part in re.split(r"[/.]", scope) if part]
    nets = {}
    duration = None
    timescale_ps = None
    position = 2
    instances = []
    depth_of = []
    depth = 1

    def skip_group(start):
        level = 0
        for index in range(start, len(tokens)):
            if tokens[index] == "(":
                level += 1
            elif tokens[index] == ")":
                level -= 1
                if level == 0:
                    return index + 1
        raise ActivityError(f"{path}: unbalanced parentheses")

    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            depth -= 1
            if depth_of and depth_of[-1] == depth:
                depth_of.pop()
                instances.pop()
            position += 1
            continue
        if token != "(":
            raise ActivityError(f"{path}: unexpected {token!r}")
        keyword = tokens[position + 1]
        if keyword == "DURATION":
            duration = float(tokens[position + 2])
            position = skip_group(position)
        elif keyword == "TIMESCALE":
            text = "".join(tokens[position + 2:skip_group(position) - 1])
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise ActivityError(f"{path}: timescale {text} not understood")
            timescale_ps = int(match.group(1)) * TIME_UNITS[match.group(2)]
            position = skip_group(position)
        elif keyword == "INSTANCE":
            name = tokens[position + 2]
            if name.startswith('"'):
                name = tokens[position + 3]
                position += 1
            instances.append(name)
            depth_of.append(depth)
            depth += 1
            position += 3
        elif keyword == "NET":
            end = skip_group(position)
            inside = instances[len(scope_parts):] if instances[:len(scope_parts)] == scope_parts else None
            index = position + 2
            while index < end - 1:
                if tokens[index] != "(":
                    raise ActivityError(f"{path}: unexpected {tokens[index]!r} in a NET group")
                net_end = skip_group(index)
                if inside is not None:
                    values = {}
                    inner = index + 2
                    while inner < net_end - 1:
                        if tokens[inner] == "(":
                            values[tokens[inner + 1]] = float(tokens[inner + 2])
                            inner = skip_group(inner)
                        else:
                            inner += 1
                    if "TC" not in values or "T1" not in values:
                        raise ActivityError(f"{path}: net {tokens[index + 1]} has no TC or T1")
                    key = ".".join(inside + [tokens[index + 1]])
                    nets[key] = (values["TC"], values.get("T0", 0.0), values["T1"])
                index = net_end
            position = end
        else:
            position = skip_group(position)
    if duration is None:
        raise ActivityError(f"{path}: no DURATION")
    if timescale_ps is None:
        raise ActivityError(f"{path}: no TIMESCALE")
    if not nets:
        raise ActivityError(f"{path}: no net under scope {scope}")
    nets = {key: (toggles, low * timescale_ps, high * timescale_ps) for key, (toggles, low, high) in nets.items()}
    return nets, duration * timescale_ps


def vcd_nets(path, scope):
    _, signals, duration, timescale_ps, _ = read_vcd(path, scope.replace("/", "."))
    duration *= timescale_ps
    nets = {}
    for signal in signals:
        for scope_path, signal_name in signal.names:
            for name, toggles, high in signal.bits(signal_name):
                high *= timescale_ps
                nets[".".join(scope_path + (name,))] = (toggles, duration - high, high)
    return nets, duration


def add_flat_names(nets):
    """Synthesis names an unpacked array a[n] of w-bit words as one flat
    vector with element 0 at the top, as SystemVerilog packs an ascending
    range, so a[e][b] is also known as a[(n-1-e)*w+b]. Every unpacked array of
    the RTL is declared as [n]. Returns the element of each flat name."""
    sizes = {}
    elements = {}
    for key in nets:
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", key)
        if match:
            base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
            count, width = sizes.get(base, (0, 0))
            sizes[base] = (max(count, element + 1), max(width, bit + 1))
    flat = {}
    for key, value in nets.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]\[(\d+)\]", key)
        if match:
            base, element, bit = match.group(1), int(match.group(2)), int(match.group(3))
            count, width = sizes[base]
            name = f"{base}[{(count - 1 - element) * width + bit}]"
            if name not in nets:
                flat[name] = value
                elements[name] = element
        match = re.fullmatch(r"(.*)\[0\]", key)
        if match and f"{match.group(1)}[1]" not in nets and match.group(1) not in nets:
            flat[match.group(1)] = value
    nets.update(flat)
    return elements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="SAIF or VCD of the RTL")
    parser.add_argument("--scope", required=True, help="the block's instance in the activity file")
    parser.add_argument("--registers", required=True, help="lines of flop instance, output pin and clock net")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps for the activity")
    parser.add_argument("--min-share", type=float, required=True, help="least share of registers annotated")
    parser.add_argument("--out", required=True, help="lines of instance, pin, activity per period, duty")
    args = parser.parse_args()

    try:
        if re.search(r"\.saif(\.|$)", args.activity):
            nets, duration = read_saif(args.activity, args.scope)
        else:
            nets, duration = vcd_nets(args.activity, args.scope)
    except ActivityError as error:
        print(f"register_activity: {error}")
        return 1
    if duration <= 0:
        print(f"register_activity: {args.activity} has a duration of {duration}")
        return 1
    elements = add_flat_names(nets)

    try:
        with open(args.registers) as handle:
            registers = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print(f"register_activity: {args.registers}: {error.strerror}")
        return 1
    if not registers or any(len(fields) != 3 for fields in registers):
        print(f"register_activity: {args.registers} is empty or has a line other than instance, pin and clock net")
        return 1

    lines = []
    missing = []
    by_flat_name = 0
    checked = 0
    crossed = []
    for instance, pin, clock in registers:
        rtl_name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
        if rtl_name not in nets:
            missing.append(instance)
            continue

        # A flop found by its flat name must sit on the gated clock of its own
        # element where that clock's name carries an index (g_entry[e].gclk).
        indices = re.findall(r"\[(\d+)\]", clock)
        by_flat_name += rtl_name in elements
        if rtl_name in elements and indices:
            checked += 1
            if int(indices[-1]) != elements[rtl_name]:
                crossed.append(f"{instance} holds element {elements[rtl_name]} but is clocked by {clock}")
        toggles, low, high = nets[rtl_name]
        activity = toggles * args.period / duration
        # A QN pin carries the inverse of the RTL bit.
        duty = (low if pin == "QN" else high) / duration
        lines.append(f"{instance}\t{pin}\t{activity:.6g}\t{min(max(duty, 0.0), 1.0):.6g}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    share = len(lines) / len(registers)
    print(f"register_activity: {len(lines)} of {len(registers)} flops ({100 * share:.1f}%) take their activity "
          f"from {args.activity}, {len(missing)} fall back to the propagated default")
    print(f"register_activity: {by_flat_name} flops found by flat name, {checked} of them on an indexed gated clock, "
          f"{len(crossed)} of those on another element's clock")
    for instance in missing[:10]:
        print(f"register_activity: no RTL bit for {instance}")
    for text in crossed[:10]:
        print(f"register_activity: {text}")
    status = 0
    if share < args.min_share:
        print(f"register_activity: FAIL, {100 * share:.1f}% of the flops annotated, below the least share of "
              f"{100 * args.min_share:.0f}%")
        status = 1
    if crossed:
        print(f"register_activity: FAIL, {len(crossed)} flops found by flat name sit on another element's clock")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
