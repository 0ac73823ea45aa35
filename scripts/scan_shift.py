#!/usr/bin/env python3
"""Scan shift simulation of the gate netlist through every chain (Icarus, cell models from Liberty)."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SHIFT_PERIOD_NS = 10
EXTRA_BITS = 96


class CheckError(Exception):
    pass


# Liberty

def liberty_cells(paths, wanted):
    """Pins, functions and state groups of the wanted cells, first library wins."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)\s*\{', text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start:end], name)
    return cells


TOKEN = re.compile(r'\s*(?:(\w[\w.\[\]]*)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))|(\w+)\s*\([^)]*\)\s*;|\\\n|(\S))')


def parse_cell(text, name):
    cell = {"pins": {}, "state": []}
    stack = []
    position = text.index("{") + 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        group, arguments, close, key, value, _, stray = match.groups()
        if group:
            stack.append((group, arguments.strip().strip('"')))
            if len(stack) == 1 and group == "pin":
                cell["pins"][stack[0][1]] = {}
            elif len(stack) == 1 and group in ("ff", "latch", "statetable"):
                cell["state"].append({"kind": group, "vars": [item.strip().strip('"') for item in arguments.split(",")]})
        elif close:
            if not stack:
                break
            stack.pop()
        elif key and len(stack) == 1:
            group, argument = stack[0]
            value = value.strip().strip('"')
            if group == "pin" and key in ("direction", "function", "state_function"):
                cell["pins"][argument][key] = value
            elif group in ("ff", "latch", "statetable"):
                cell["state"][-1][key] = value
        elif stray and stray not in ";,":
            raise CheckError(f"{name}: unparsed Liberty text near '{text[position - 20:position + 20]}'")
    return cell


def liberty_expression(text):
    """Liberty function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"~{primary()}"
        elif token == "(":
            result = f"({either()})"
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position != len(tokens):
        raise CheckError(f"unparsed Liberty function '{text}'")
    return result


def statetable_model(name, state):
    """A Liberty statetable as a level-sensitive always block: each row sets
    the internal nodes to L or H where its inputs match, N keeps them. Edges
    and other next values are not modelled, and fail."""
    if len(state["vars"]) != 2 or "table" not in state:
        raise CheckError(f"{name}: statetable without inputs, nodes and table")
    inputs = state["vars"][0].split()
    nodes = state["vars"][1].split()
    table = re.sub(r"\\\s*\n|\s+", " ", state["table"])
    rows = [row.strip() for row in table.split(",") if row.strip()]
    if not inputs or not nodes or not rows:
        raise CheckError(f"{name}: empty statetable")
    lines = [f"  reg {', '.join(nodes)};", "  always @* begin"]
    keyword = "if"
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[1]) != len(nodes) \
                or len(fields[2]) != len(nodes):
            raise CheckError(f"{name}: unparsed statetable row '{row}'")
        terms = []
        for pin, level in zip(inputs, fields[0]):
            if level in ("L", "H"):
                terms.append(f"{pin} === 1'b{0 if level == 'L' else 1}")
            elif level != "-":
                raise CheckError(f"{name}: statetable input level '{level}' is not modelled")
        for node, level in zip(nodes, fields[1]):
            if level in ("L", "H"):
                terms.append(f"{node} === 1'b{0 if level == 'L' else 1}")
            elif level != "-":
                raise CheckError(f"{name}: statetable state level '{level}' is not modelled")
        actions = []
        for node, level in zip(nodes, fields[2]):
            if level in ("L", "H"):
                actions.append(f"{node} = 1'b{0 if level == 'L' else 1};")
            elif level != "N":
                raise CheckError(f"{name}: statetable next value '{level}' is not modelled")
        condition = " && ".join(terms) if terms else "1'b1"
        lines.append(f"    {keyword} ({condition}) begin {' '.join(actions)} end")
        keyword = "else if"
    lines.append("  end")
    return lines


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
    outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]
    for state in cell["state"]:
        if state["kind"] == "statetable":
            lines += statetable_model(name, state)
            continue
        first, second = state["vars"]
        lines.append(f"  reg {first}, {second};")
        if state["kind"] == "ff":
            clear = liberty_expression(state["clear"]) if "clear" in state else "1'b0"
            preset = liberty_expression(state["preset"]) if "preset" in state else "1'b0"
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}
            lines += [
                f"  wire clear_{first} = {clear};",
                f"  wire preset_{first} = {preset};",
                f"  wire clock_{first} = {liberty_expression(state['clocked_on'])};",
                f"  always @(posedge clock_{first} or posedge clear_{first} or posedge preset_{first})",
                f"    if (clear_{first} && preset_{first}) begin",
                f"      {first} <= {both[state.get('clear_preset_var1', 'X')]};",
                f"      {second} <= {both[state.get('clear_preset_var2', 'X')]};",
                f"    end else if (clear_{first}) begin",
                f"      {first} <= 1'b0; {second} <= 1'b1;",
                f"    end else if (preset_{first}) begin",
                f"      {first} <= 1'b1; {second} <= 1'b0;",
                "    end else begin",
                f"      {first} <= {liberty_expression(state['next_state'])};",
                f"      {second} <= ~({liberty_expression(state['next_state'])});",
                "    end",
            ]
        elif state["kind"] == "latch" and "enable" in state and "data_in" in state:
            lines += [
                "  always @*",
                f"    if ({liberty_expression(state['enable'])}) begin",
                f"      {first} = {liberty_expression(state['data_in'])}; {second} = ~{first};",
                "    end",
            ]
        else:
            raise CheckError(f"{name}: no model for its {state['kind']} group")
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if not function:
            raise CheckError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Netlist

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    body = module.group(1)
    ports = {}
    instances = {}
    aliases = []
    for statement in split_statements(body):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            declaration = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement.strip(), re.S)
            if not declaration:
                raise CheckError(f"unparsed declaration '{statement.strip()[:80]}'")
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(high), int(low)))
        elif words[0] in ("wire", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            assignment = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement.strip(), re.S)
            if not assignment or "{" in statement:
                raise CheckError(f"unparsed assignment '{statement.strip()[:80]}'")
            aliases.append((net_name(assignment.group(1)), net_name(assignment.group(2))))
        else:
            instance = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, re.S)
            if not instance:
                raise CheckError(f"unparsed statement '{statement.strip()[:80]}'")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", connections):
                if net.startswith("{") and net.endswith("}"):
                    for bit, item in enumerate(reversed(net[1:-1].split(","))):
                        pins[f"{pin}[{bit}]"] = net_name(item)
                elif net:
                    pins[pin] = net_name(net)
            if re.sub(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)|[\s,]", "", connections):
                raise CheckError(f"{net_name(name)}: unparsed connections")
            instances[net_name(name)] = (master, pins)
    return ports, instances, aliases


def split_statements(body):
    """Statements of a module body; the port list in the header is dropped."""
    header_end = body.index(";") + 1 if body.lstrip().startswith("(") else 0
    statements = []
    current = []
    escaped = False
    for character in body[header_end:]:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        raise CheckError("text after the last statement of the module")
    return statements


def port_bits(ports, prefix):
    bits = []
    for name, (direction, width) in sorted(ports.items()):
        if name != prefix:
            continue
        if width is None:
            bits.append(name)
        else:
            high, low = width
            bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
    return bits


# Chain tracing

def trace_chains(instances, aliases, cells, scan_inputs, scan_outputs):
    alias = {}

    def canonical(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in aliases:
        left, right = canonical(left), canonical(right)
        if left != right:
            alias[left] = right

    loads = {}
    outputs_of = {}
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            net = canonical(net)
            direction = cell["pins"].get(pin, {}).get("direction") if cell else None
            if direction == "input":
                loads.setdefault(net, []).append((name, pin))
            elif direction == "output":
                outputs_of.setdefault(name, {})[pin] = net

    def buffer_kind(master):
        cell = cells.get(master)
        if not cell or cell["state"]:
            return None
        inputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
        outputs = [pin for pin, info in cell["pins"].items() if info.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
        if function == inputs[0]:
            return 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return 1
        return None

    kinds = {master: buffer_kind(master) for master in {master for master, _ in instances.values()}}
    scan_cells = {master for master in kinds if master in cells and {"SI", "SE", "QN"} <= set(cells[master]["pins"])}
    output_ports = {canonical(bit): bit for bit in scan_outputs}

    def endpoints(net):
        """SI pins and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(canonical(net), 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in output_ports:
                found.append(("port", output_ports[current], parity))
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                if master in scan_cells and pin == "SI":
                    found.append(("flop", name, parity))
                elif kinds.get(master) is not None:
                    for output in outputs_of.get(name, {}).values():
                        pending.append((output, parity ^ kinds[master]))
        return found

    chains = []
    owner = {}
    problems = []
    for index, start in enumerate(scan_inputs):
        members = []
        parity = 0
        net = start
        while True:
            found = endpoints(net)
            if len(found) != 1:
                where = members[-1] if members else start
                if not found:
                    problems.append(f"chain {index}: nothing reached after {where} ({len(members)} flops), no scan output")
                else:
                    problems.append(f"chain {index}: forks after {where} to " + ", ".join(item[1] for item in found[:4]))
                break
            kind, name, step = found[0]
            parity ^= step
            if kind == "port":
                if name != scan_outputs[index]:
                    problems.append(f"chain {index}: ends at {name}, expected {scan_outputs[index]}")
                break
            if name in owner:
                problems.append(f"chain {index}: reaches {name} again, already on chain {owner[name]}")
                break
            owner[name] = index
            members.append(name)
            parity ^= 1
            net = instances[name][1].get("QN", "")
            if not net:
                problems.append(f"chain {index}: {name} has no QN net")
                break
        chains.append({"members": members, "parity": parity})
    return chains, owner, problems


# Simulation

def write_testbench(path, top, ports, clocks, scan_enable, scan_inputs, scan_outputs, pattern_file, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += [f"  reg {clock} = 1'b0;" for clock in clocks]
    lines += [f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};" for clock in clocks]
    lines += [
        f"  reg [{len(scan_inputs) - 1}:0] scan_data;",
        f"  wire [{len(scan_outputs) - 1}:0] scan_result;",
        f"  reg [{len(scan_inputs) - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, report;",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            if name == scan_outputs[0].split("[")[0]:
                connections.append(f".{name}(scan_result)")
            else:
                connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}({name})")
        elif name == scan_enable:
            connections.append(f".{name}(1'b1)")
        elif name == scan_inputs[0].split("[")[0]:
            connections.append(f".{name}(scan_data)")
        else:
            # Functional inputs are X, so any dependence of the shift on them shows
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            connections.append(f".{name}({{{bits}{{1'bx}}}})")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines += [
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
        f'    report = $fopen("{path.with_suffix(".out")}", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_data = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS / 2 - 1};",
        '      $fwrite(report, "%0d %b\\n", cycle, scan_result);',
        f"      #{SHIFT_PERIOD_NS / 2 + 1};",
        "    end",
        '    $fwrite(report, "done\\n");',
        "    $fclose(report);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def chain_pattern(chain, cycles):
    """Alternating bits, then a one walking through zeros, shifted per chain."""
    bits = []
    for cycle in range(cycles):
        if cycle < 64:
            bits.append((cycle + chain) % 2)
        else:
            bits.append(1 if (cycle - 64) % 29 == chain % 29 else 0)
    return bits


def read_report(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["chain", "clock", "length", "first", "last"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise CheckError(f"{path}: unparsed line '{line.strip()}'")
            rows.append({"chain": int(words[0]), "clock": words[1], "length": int(words[2]),
                         "first": words[3].replace("\\", ""), "last": words[4].replace("\\", "")})
    return rows


def export_netlist(odb, out):
    netlist = out / "netlist.v"
    script = out / "export.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {odb}: {result.stderr.strip()[-300:]}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/voghera_mshr/final.v")
    parser.add_argument("--odb", help="write the netlist from this database first")
    parser.add_argument("--chains", default="build/voghera_mshr/reports/scan_chains.txt")
    parser.add_argument("--kit", default="build/kit/kit.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", default="tb/models")
    parser.add_argument("--top", default="voghera_mshr")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = json.loads(Path(args.kit).read_text())
    design = json.loads(Path(args.design).read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    netlist = export_netlist(args.odb, out) if args.odb else Path(args.netlist)

    # Netlist and cell functions
    ports, instances, aliases = read_netlist(netlist, args.top)
    masters = {master for master, _ in instances.values()}
    model_files = {path.stem: path for path in Path(args.models).glob("*.sv")}
    cells = liberty_cells(kit["libs"]["slow"], masters)
    missing = sorted(master for master in masters if master not in cells and master not in model_files)
    empty = {master for master in missing if all(not pins for name, (cell, pins) in instances.items() if cell == master)}
    if set(missing) - empty:
        raise CheckError("no Liberty cell or model for " + ", ".join(sorted(set(missing) - empty)))
    print(f"netlist {netlist}: {len(instances)} instances of {len(masters)} masters")

    # Chains from the netlist
    scan_inputs = port_bits(ports, "scan_in")
    scan_outputs = port_bits(ports, "scan_out")
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        raise CheckError(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs")
    chains, owner, problems = trace_chains(instances, aliases, cells, scan_inputs, scan_outputs)
    exempt_masters = set(kit.get("scan_exempt", []))
    flops = {name: master for name, (master, _) in instances.items() if master in cells and any(state["kind"] == "ff" for state in cells[master]["state"])}
    unchained = sorted(name for name in flops if name not in owner)
    exempt = [name for name in unchained if flops[name] in exempt_masters]
    for name in unchained:
        if flops[name] not in exempt_masters:
            problems.append(f"flop {name} ({flops[name]}) is on no chain")

    # Against the flow's report
    report = read_report(args.chains)
    if len(report) != len(chains):
        problems.append(f"{len(chains)} chains in the netlist, {len(report)} in {args.chains}")
    print("chain  clock  length  report  inversions  first")
    for index, chain in enumerate(chains):
        row = report[index] if index < len(report) else None
        length = len(chain["members"])
        first = chain["members"][0] if chain["members"] else "-"
        print(f"{index:5}  {row['clock'] if row else '-':5}  {length:6}  {row['length'] if row else '-':>6}  {'odd' if chain['parity'] else 'even':>10}  {first}")
        if row and row["length"] != length:
            problems.append(f"chain {index}: {length} flops traced, {row['length']} reported")
        if row and length and (row["first"] != first or row["last"] != chain["members"][-1]):
            problems.append(f"chain {index}: runs {first} .. {chain['members'][-1]}, reported {row['first']} .. {row['last']}")
    print(f"{len(flops)} flops, {len(owner)} on chains, {len(exempt)} exempt ({', '.join(sorted({flops[name] for name in exempt})) or 'none'})")

    # Simulation
    cycles = max(len(chain["members"]) for chain in chains) + EXTRA_BITS
    patterns = [chain_pattern(index, cycles) for index in range(len(chains))]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(patterns[index][cycle]) for index in reversed(range(len(chains)))) + "\n" for cycle in range(cycles)))
    models = out / "cells.v"
    models.write_text("".join(cell_model(master, cells[master]) for master in sorted(masters) if master in cells and master not in model_files)
                      + "".join(f"module {master} ();\nendmodule\n" for master in sorted(empty)))
    bench = out / "scan_shift_tb.sv"
    write_testbench(bench, args.top, ports, clocks, args.scan_enable, scan_inputs, scan_outputs, pattern_file, cycles)
    used_models = [str(model_files[master]) for master in sorted(masters) if master in model_files]
    image = out / "scan_shift.vvp"
    compile_start = time.time()
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench), str(models), *used_models, str(netlist)],
                            capture_output=True, text=True, timeout=args.timeout)
    (out / "iverilog.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError("iverilog failed:\n" + (result.stdout + result.stderr).strip()[-2000:])
    run_start = time.time()
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    (out / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError("vvp failed:\n" + (result.stdout + result.stderr).strip()[-2000:])
    print(f"iverilog {run_start - compile_start:.0f} s, vvp {time.time() - run_start:.0f} s, {cycles} shift cycles")

    # Each output against its input, delayed by the chain length and inverted when odd
    lines = bench.with_suffix(".out").read_text().split("\n")
    if "done" not in lines:
        raise CheckError("the simulation stopped before its last cycle")
    samples = [line.split()[1] for line in lines if line and line != "done"]
    if len(samples) != cycles:
        raise CheckError(f"{len(samples)} samples for {cycles} cycles")
    for index, chain in enumerate(chains):
        length = len(chain["members"])
        column = [sample[len(chains) - 1 - index] for sample in samples]
        known = next((cycle for cycle, bit in enumerate(column) if bit in "01"), None)
        wrong = [cycle for cycle in range(length, cycles) if column[cycle] != str(patterns[index][cycle - length] ^ chain["parity"])]
        checked = cycles - length
        if known != length or wrong:
            detail = f"first known bit at cycle {known}, " if known != length else ""
            first_wrong = f", first at cycle {wrong[0]} ({column[wrong[0]]})" if wrong else ""
            problems.append(f"chain {index}: {detail}{len(wrong)} of {checked} shifted bits wrong{first_wrong}")
        else:
            print(f"chain {index}: {checked} bits out after {length} cycles as shifted in" + (", inverted" if chain["parity"] else ""))

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"scan_shift: {'FAIL' if problems else 'PASS'} ({time.time() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift: FAIL, could not run: {error}")
        sys.exit(1)
