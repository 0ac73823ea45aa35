#!/usr/bin/env python3
"""Four-state simulation of the RTL (Icarus): no control output is unknown after reset."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

# Minimum low time of each reset in ns, from "Voghera-MSHR interface",
# section "Minimum reset lengths"
RESETS = {"rst_n": 40.0, "presetn": 40.0}
CONTROL_SUFFIXES = ("_valid", "_ready", "_flitv", "_lcrdv", "_credit")
CONTROL_NAMES = ("scan_out",)
RUN_AFTER_RESET_NS = 1000.0


class CheckError(Exception):
    pass


def top_ports(sources, top):
    for source in sources:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(source).read_text(), flags=re.S)
        module = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
        if not module:
            continue
        ports = []
        for declaration in module.group(1).split(","):
            words = declaration.strip()
            if not words:
                continue
            match = re.fullmatch(r"(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", words)
            if not match:
                raise CheckError(f"{source}: unparsed port '{words}'")
            direction, high, low, name = match.groups()
            width = 1 if high is None else abs(int(high) - int(low)) + 1
            ports.append((direction, width, name))
        return ports
    raise CheckError(f"no module {top} in the sources")


def is_control(width, name):
    return width == 1 or name.endswith(CONTROL_SUFFIXES) or name in CONTROL_NAMES


def write_testbench(path, top, ports, clocks, report):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    controls = [(width, name) for direction, width, name in ports if direction == "output" and is_control(width, name)]
    resets = [name for _, name in inputs if name in RESETS]
    release = max(RESETS[name] for name in resets) if resets else 0.0
    finish = release + RUN_AFTER_RESET_NS
    fastest = min(period for name, period in clocks.items() if name in dict((n, w) for w, n in inputs))

    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    for width, name in inputs:
        if name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
            lines.append(f"  always #{clocks[name] / 2} {name} = ~{name};")
        elif name in resets:
            lines.append(f"  reg {name} = 1'b0;")
            lines.append(f"  initial #{RESETS[name]} {name} = 1'b1;")
        else:
            lines.append(f"  wire [{width - 1}:0] {name} = '0;")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines += [
        "  integer report, samples = 0;",
        "  initial begin",
        f'    report = $fopen("{report}", "w");',
        f"    #({release} + {fastest / 2});",
        f"    while ($realtime < {finish}) begin",
        "      samples = samples + 1;",
    ]
    for width, name in controls:
        lines.append(f'      if (^{name} === 1\'bx) $fdisplay(report, "unknown %0.3f {name} %b", $realtime, {name});')
    lines += [
        f"      #{fastest};",
        "    end",
        '    $fdisplay(report, "samples %0d", samples);',
        "    $fclose(report);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return controls, resets, release, finish


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top")
    parser.add_argument("--sources", nargs="*", help="instead of the files of the design")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    top = args.top or design["top"]
    sources = args.sources if args.sources else design["files"]
    models = sorted(str(path) for path in Path(args.models).glob("*.sv")) if args.models else []
    for source in sources + models:
        if not Path(source).is_file():
            raise CheckError(f"no file {source}")
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}

    ports = top_ports(sources, top)
    bench = out / "four_state_tb.sv"
    report = out / "four_state.out"
    if report.exists():
        report.unlink()
    controls, resets, release, finish = write_testbench(bench, top, ports, clocks, report)
    driven = ", ".join(f"{name} {clocks[name]} ns" for _, _, name in ports if name in clocks)
    print(f"{top}: clocks {driven}; {', '.join(resets) or 'no reset'} low until {release} ns; other inputs 0")
    print(f"{len(controls)} control outputs checked at every falling edge of the fastest clock from {release} ns to {finish} ns:")
    print("  " + " ".join(name for _, name in controls))

    image = out / "four_state.vvp"
    includes = [f"-I{path}" for path in design.get("inc", [])]
    result = subprocess.run(["iverilog", "-g2012", *includes, "-o", str(image), "-s", "four_state_tb", str(bench), *sources, *models],
                            capture_output=True, text=True, timeout=args.timeout)
    (out / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError("iverilog failed:\n" + "\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower())[:2000])
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    (out / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not report.exists():
        raise CheckError("vvp failed:\n" + (result.stdout + result.stderr).strip()[-2000:])

    lines = report.read_text().splitlines()
    if not lines or not lines[-1].startswith("samples ") or int(lines[-1].split()[1]) == 0:
        raise CheckError("the simulation stopped before its last sample")
    first = {}
    counts = {}
    for line in lines[:-1]:
        _, when, name, value = line.split()
        counts[name] = counts.get(name, 0) + 1
        first.setdefault(name, (float(when), value))
    for name in sorted(first):
        print(f"FAIL {name} unknown in {counts[name]} of {lines[-1].split()[1]} samples, first at {first[name][0]} ns ({first[name][1]})")
    print(f"four_state: {'FAIL' if first else 'PASS'}, {len(controls) - len(first)} of {len(controls)} control outputs known ({time.time() - started:.0f} s)")
    return 1 if first else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"four_state: FAIL, could not run: {error}")
        sys.exit(1)
