#!/usr/bin/env python3
"""Activity of one scope of a VCD over a marked window, written as a SAIF."""

import argparse
import os
import re
import sys
from dataclasses import dataclass, field


class ActivityError(Exception):
    pass


@dataclass
class Signal:
    """One traced value under one or more names, with toggle counts and time high for each bit."""
    width: int
    lsb: int
    names: list = field(default_factory=list)
    value: int = 0
    toggles: list = field(default_factory=list)
    high: list = field(default_factory=list)
    rose: list = field(default_factory=list)

    def start(self, time):
        self.toggles = [0] * self.width
        self.high = [0] * self.width
        self.rose = [time if self.value >> bit & 1 else None for bit in range(self.width)]

    def change(self, value, time, counting):
        """New value; toggles count only while counting."""
        changed = self.value ^ value
        self.value = value
        if not counting:
            return
        while changed:
            low = changed & -changed
            bit = low.bit_length() - 1
            changed ^= low
            self.toggles[bit] += 1
            if value & low:
                self.rose[bit] = time
            elif self.rose[bit] is not None:
                self.high[bit] += time - self.rose[bit]
                self.rose[bit] = None

    def stop(self, time):
        for bit in range(self.width):
            if self.rose[bit] is not None:
                self.high[bit] += time - self.rose[bit]
                self.rose[bit] = None

    def bits(self, name):
        """(net name, toggles, time high) for each bit, with the VCD's own indices."""
        if self.width == 1 and self.lsb is None:
            yield name, self.toggles[0], self.high[0]
            return
        for bit in range(self.width):
            yield f"{name}[{self.lsb + bit}]", self.toggles[bit], self.high[bit]


def parse_value(text):
    """Integer of a VCD value; x and z read as 0, and the caller counts them."""
    if "x" in text or "z" in text or "X" in text or "Z" in text:
        return int(re.sub(r"[xXzZ]", "0", text), 2), True
    return int(text, 2), False


TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def read_vcd(path, scope, window=None):
    """Signals under scope, a dotted path that may start below the VCD's top
    (a simulator may add a top level of its own). The window is the dotted
    path of a one-bit marker. Without one the whole file counts."""
    scope_parts = tuple(scope.split("."))
    window_parts = tuple(window.split(".")) if window else None
    signals = {}
    marker_id = None
    stack = []
    timescale_ps = None
    header_text = []
    try:
        handle = open(path)
    except OSError as error:
        raise ActivityError(f"{path}: {error.strerror}")

    with handle:
        # Header
        for line in handle:
            header_text.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ActivityError(f"{path}: no $enddefinitions, not a VCD")
        header = " ".join(header_text).split()
        position = 0
        root = None
        while position < len(header):
            word = header[position]
            if word == "$timescale":
                end = header.index("$end", position)
                text = "".join(header[position + 1:end])
                match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise ActivityError(f"{path}: timescale {text} not understood")
                timescale_ps = int(match.group(1)) * TIME_UNITS[match.group(2)]
                position = end
            elif word == "$scope":
                stack.append(header[position + 2])
                position += 3
            elif word == "$upscope":
                stack.pop()
                position += 1
            elif word == "$var":
                end = header.index("$end", position)
                fields = header[position + 1:end]
                width, code, name = int(fields[1]), fields[2], fields[3]
                lsb = None
                if len(fields) > 4:
                    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", fields[4])
                    if not match:
                        raise ActivityError(f"{path}: range {fields[4]} of {name} not understood")
                    lsb = int(match.group(2) if match.group(2) is not None else match.group(1))
                    if match.group(2) is not None and int(match.group(1)) < lsb:
                        raise ActivityError(f"{path}: ascending range {fields[4]} of {name}")
                full = tuple(stack)
                if window_parts and (full + (name,))[-len(window_parts):] == window_parts:
                    marker_id = code
                for depth in range(len(full) - len(scope_parts) + 1):
                    if full[depth:depth + len(scope_parts)] == scope_parts:
                        root = full[:depth + len(scope_parts)]
                        # A code shared by several variables counts once and is written under each name.
                        if fields[0] != "real":
                            if code not in signals:
                                signals[code] = Signal(width, lsb)
                            signals[code].names.append((full[depth + len(scope_parts):], name))
                        break
                position = end
            position += 1
        if timescale_ps is None:
            raise ActivityError(f"{path}: no $timescale")
        if not signals:
            raise ActivityError(f"{path}: no signal under scope {scope}")
        if window and marker_id is None:
            raise ActivityError(f"{path}: no window marker {window}")

        # Value changes, one time step at a time. The step that opens the
        # window only sets the start values, and the step that closes it no
        # longer counts. Without a window the first step opens it.
        opened = closed = None
        step_time = None
        step = []
        edge = None
        unknown = 0

        def finish_step():
            nonlocal opened, closed, unknown
            if step_time is None:
                return
            rises = edge == "rise" or (window is None and opened is None)
            if opened is None and rises:
                for signal, value in step:
                    signal.change(value, step_time, False)
                for signal in signals.values():
                    signal.start(step_time)
                opened = step_time
            elif opened is not None and closed is None and edge == "fall":
                for signal in signals.values():
                    signal.stop(step_time)
                for signal, value in step:
                    signal.change(value, step_time, False)
                closed = step_time
            else:
                counting = opened is not None and closed is None
                for signal, value in step:
                    signal.change(value, step_time, counting)

        for line in handle:
            line = line.strip()
            if not line or line[0] in "$rR":
                continue
            if line[0] == "#":
                finish_step()
                step_time = int(line[1:])
                step = []
                edge = None
                continue
            if line[0] in "bB":
                text, code = line[1:].split()
            else:
                text, code = line[0], line[1:]
            if code == marker_id:
                edge = "rise" if text == "1" else "fall"
                continue
            signal = signals.get(code)
            if signal is None:
                continue
            value, has_unknown = parse_value(text)
            if has_unknown and opened is not None and closed is None:
                unknown += 1
            step.append((signal, value))
        finish_step()

        if opened is None:
            raise ActivityError(f"{path}: window marker {window} never rises" if window else f"{path}: no value change")
        if closed is None:
            if window:
                raise ActivityError(f"{path}: window marker {window} never falls")
            for signal in signals.values():
                signal.stop(step_time)
            closed = step_time
        if closed <= opened:
            raise ActivityError(f"{path}: empty window")
    return root, list(signals.values()), closed - opened, timescale_ps, unknown


def escape(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def write_saif(path, root, signals, duration, timescale_ps, program):
    """SAIF 2.0 in ps, with the root scope's path as its top instances."""
    tree = {}
    for signal in signals:
        for scope_path, name in signal.names:
            node = tree
            for part in scope_path:
                node = node.setdefault(part, {})
            node.setdefault(None, []).append((name, signal))

    total = round(duration * timescale_ps)
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(PROGRAM_NAME "{program}")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {total})"]

    def emit(node, depth):
        pad = "  " * depth
        if None in node:
            lines.append(f"{pad}(NET")
            for signal_name, signal in node[None]:
                for name, toggles, high in signal.bits(signal_name):
                    high = round(high * timescale_ps)
                    lines.append(f"{pad}  ({escape(name)} (T0 {total - high}) (T1 {high}) (TX 0) (TC {toggles}))")
            lines.append(f"{pad})")
        for part in sorted(key for key in node if key is not None):
            lines.append(f"{pad}(INSTANCE {escape(part)}")
            emit(node[part], depth + 1)
            lines.append(f"{pad})")

    for depth, part in enumerate(root):
        lines.append("  " * depth + f"(INSTANCE {escape(part)}")
    emit(tree, len(root))
    for depth in reversed(range(len(root))):
        lines.append("  " * depth + ")")
    lines.append(")")
    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="dotted path of the block's instance")
    parser.add_argument("--window", help="dotted path of the one-bit window marker")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        root, signals, duration, timescale_ps, unknown = read_vcd(args.vcd, args.scope, args.window)
    except ActivityError as error:
        print(f"workload_activity: {error}")
        return 1
    write_saif(args.out, root, signals, duration, timescale_ps, "workload_activity.py")
    names = sum(len(signal.names) for signal in signals)
    bits = sum(signal.width for signal in signals)
    toggles = sum(sum(signal.toggles) for signal in signals)
    print(f"workload_activity: {len(signals)} signals under {names} names, {bits} bits under {'.'.join(root)}, "
          f"window {duration * timescale_ps / 1000:.1f} ns, {toggles} toggles, {unknown} unknown values, in {args.out}")
    if unknown:
        print("workload_activity: unknown values in the window count as 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
