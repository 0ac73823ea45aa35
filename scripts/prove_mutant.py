#!/usr/bin/env python3
"""Prove that an RTL change alters no output of the block (Yosys and ABC): a mutation, or the RTL against a commit."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Cells of the kit and macros, read as empty modules and cut out of the netlist
STUBS = """
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
module fakeregfile_64x64 (input logic rclk, input logic wclk, input logic ren_in, input logic [5:0] raddr_in,
  output logic [63:0] rdata_out, input logic wen_in, input logic [5:0] waddr_in, input logic [63:0] wdata_in,
  input logic [63:0] wmask_in);
endmodule
"""
MACRO_CLOCKS = ("rclk", "wclk")


def run(command, log, timeout=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    return status.returncode


def load_mutations(path):
    with open(path) as f:
        cases = json.load(f)
    return cases


def from_commit(commit, folder):
    """Write the sources of design.json as they stood at commit into folder."""
    def show(path):
        result = subprocess.run(["git", "show", f"{commit}:{path}"], cwd=ROOT, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"prove_mutant: no {path} at {commit}: {result.stderr.strip()}")
        return result.stdout

    design = json.loads(show("design.json"))
    os.makedirs(folder, exist_ok=True)
    sources = []
    for path in design["files"]:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as f:
            f.write(show(path))
        sources.append(copy)
    return sources


def stub(source, folder):
    """Keep only a module's header, so that it is read as an empty box."""
    with open(source) as f:
        lines = f.read().splitlines()
    end = next((i for i, line in enumerate(lines) if line.startswith(");")), None)
    if end is None:
        sys.exit(f"prove_mutant: no port list end in {source}")
    path = os.path.join(folder, "box_" + os.path.basename(source))
    with open(path, "w") as f:
        f.write("\n".join(lines[:end + 1]) + "\n\nendmodule\n")
    return path


def mutate(sources, mutation, folder):
    """Copy the one mutated file into folder and return the new source list."""
    name = os.path.basename(mutation["file"])
    target = next((s for s in sources if os.path.basename(s) == name), None)
    if target is None:
        sys.exit(f"prove_mutant: {mutation['file']} is not among the sources")
    with open(target) as f:
        text = f.read()
    count = text.count(mutation["find"])
    if count != 1:
        sys.exit(f"prove_mutant: '{mutation['find']}' occurs {count} times in {mutation['file']}, expected once")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(target))
    with open(copy, "w") as f:
        f.write(text.replace(mutation["find"], mutation["replace"]))
    return [copy if s == target else s for s in sources]


def elaborate(sources, top, include, stubs, json_out, log):
    script = (f"read_slang --empty-blackboxes -I {include} {stubs} {' '.join(sources)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; memory; opt_clean -purge; write_json {json_out}")
    if run(["yosys", "-m", "slang", "-p", script], log) != 0:
        sys.exit(f"prove_mutant: Yosys failed, see {log}")


def cut(json_in, json_out, top, box_width=None):
    """Turn gated flops into enable flops and cut boxes out of the netlist.

    A flop behind an integrated clock gate loads at a clk edge exactly when the
    gate's enable (ENA or SE) was high before the edge, so it becomes a flop on
    clk with that enable. The macros, the units that a case cuts out and, with
    box_width, every register wider than that are boxes: what a box sends back
    becomes an input of the module and what goes into it an output. The two
    designs then share what the boxes send back. This is sound because the
    miter compares everything sent into a box in every cycle and a box is the
    same logic in both designs, so equal inputs give equal outputs.
    """
    with open(json_in) as f:
        netlist = json.load(f)
    module = netlist["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    used = [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
    used += [b for c in cells.values() for bits in c["connections"].values() for b in bits if isinstance(b, int)]
    next_bit = 1 + max(used)

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != "ICGx1_ASAP7_75t_R":
            continue
        connections = cell["connections"]
        enable = next_bit
        next_bit += 1
        cells[name + ".enable"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]},
        }
        gates[connections["GCLK"][0]] = (connections["CLK"], enable)
        del cells[name]

    gated = 0
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if not clock or clock[0] not in gates:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"prove_mutant: {cell['type']} {name} behind a clock gate is not handled")
        source, enable = gates[clock[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = source
        cell["connections"]["EN"] = [enable]
        gated += 1

    # Wide registers become boxes as well, named after the wire that they drive:
    # the loaded value (zero while the enable is low) goes out, the register's
    # value comes in. Only registers too wide to be control state are boxed.
    boxes = 0
    if box_width is not None:
        wires = {}
        for wire, net in module["netnames"].items():
            if not net.get("hide_name"):
                wires.setdefault(tuple(net["bits"]), wire)
        for name, cell in list(cells.items()):
            if cell["type"] not in ("$dff", "$dffe"):
                continue
            width = int(str(cell["parameters"]["WIDTH"]), 2) if isinstance(cell["parameters"]["WIDTH"], str) \
                else int(cell["parameters"]["WIDTH"])
            q = cell["connections"]["Q"]
            wire = wires.get(tuple(q))
            if width <= box_width or wire is None:
                continue
            loaded = cell["connections"]["D"]
            if cell["type"] == "$dffe":
                loaded = list(range(next_bit, next_bit + width))
                next_bit += width
                cells[name + ".loaded"] = {
                    "hide_name": 1, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": width},
                    "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                    "connections": {"A": ["0"] * width, "B": cell["connections"]["D"],
                                    "S": cell["connections"]["EN"], "Y": loaded},
                }
            ports[f"{wire}.next"] = {"direction": "output", "bits": loaded}
            ports[f"{wire}.now"] = {"direction": "input", "bits": q}
            del cells[name]
            boxes += 1

    for name, cell in list(cells.items()):
        if cell["type"].startswith("$"):
            continue
        for pin, bits in cell["connections"].items():
            if pin in MACRO_CLOCKS:
                continue
            direction = "input" if cell["port_directions"][pin] == "output" else "output"
            ports[f"{name}.{pin}"] = {"direction": direction, "bits": bits}
        del cells[name]
        boxes += 1

    netlist["modules"] = {top: module}
    with open(json_out, "w") as f:
        json.dump(netlist, f)
    return gated, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests/cases/mutant_proofs/mutants.json"))
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=1200)
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as f:
        design = json.load(f)
    top = design["top"]
    sources = [os.path.join(ROOT, s) for s in design["files"]]
    include = os.path.join(ROOT, design["inc"][0]) if design["inc"] else os.path.join(ROOT, "rtl")
    cases = load_mutations(args.cases)
    if args.case not in cases:
        sys.exit(f"prove_mutant: no case {args.case} in {args.cases}")
    mutation = cases[args.case]

    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    stubs = os.path.join(out, "stubs.sv")
    with open(stubs, "w") as f:
        f.write(STUBS)

    # gold and mutated netlists, with the case's units read as empty boxes.
    # A case with "against" takes its gold from that commit, and its gate is
    # the present RTL, mutated only when the case also has "find".
    cut_modules = set(mutation.get("cut", []))

    def cut_units(files, folder):
        os.makedirs(folder, exist_ok=True)
        return [stub(f, folder) if os.path.splitext(os.path.basename(f))[0] in cut_modules else f for f in files]

    # A case with "at" proves the change as it stood at that commit, since
    # later changes of behaviour in the kept units would differ from its gold.
    if "at" in mutation:
        sources = from_commit(mutation["at"], os.path.join(out, "at"))
    kept = cut_units(sources, out)
    gold = kept
    if "against" in mutation:
        gold = cut_units(from_commit(mutation["against"], os.path.join(out, "against")), os.path.join(out, "against"))
    gate = mutate(kept, mutation, os.path.join(out, "mutated")) if "find" in mutation else kept
    variants = {"gold": gold, "gate": gate}
    for name, files in variants.items():
        elaborate(files, top, include, stubs, os.path.join(out, f"{name}.json"), os.path.join(out, f"{name}.log"))
        gated, macros = cut(os.path.join(out, f"{name}.json"), os.path.join(out, f"{name}_cut.json"), top,
                            mutation.get("box_width"))
        print(f"{name}: {gated} gated flops made enable flops, {macros} macros and units cut")

    # Miter from a start of zeros, which the reset synchronizers turn into reset.
    # Only the miter's trigger output is kept, so ABC's property is "never high".
    miter = os.path.join(out, "miter.aig")
    script = (f"read_json {out}/gold_cut.json; rename {top} gold; "
              f"read_json {out}/gate_cut.json; rename {top} gate; "
              "async2sync; miter -equiv -flatten -ignore_gold_x gold gate miter; hierarchy -top miter; "
              "setundef -zero; setundef -undriven -anyseq; opt -fast; techmap; opt -fast; dffunmap; setundef -init -zero; abc -g AND; opt_clean; "
              f"write_aiger -zinit {miter}")
    if run(["yosys", "-p", script], os.path.join(out, "miter.log")) != 0:
        sys.exit(f"prove_mutant: miter failed, see {out}/miter.log")

    # ABC's sequential equivalence: fraiging, latch correspondence, retiming and
    # k-step induction, then bounded search for a counterexample
    abc_log = os.path.join(out, "abc.log")
    abc_script = f"read_aiger {miter}; print_stats; dprove -v -T {args.seconds}; print_status"
    try:
        run(["yosys-abc", "-c", abc_script], abc_log, timeout=args.seconds + 120)
    except subprocess.TimeoutExpired:
        print(f"{args.case}: UNDECIDED, ABC ran out of time ({args.seconds} s), see {abc_log}")
        return 2
    with open(abc_log) as f:
        text = f.read()
    for line in text.splitlines():
        if "Networks are" in line or "asserted" in line:
            print("abc: " + line.strip())
    if re.search(r"Networks are equivalent|Property proved", text):
        if "against" in mutation:
            print(f"{args.case}: PROVED, no output differs from {mutation['against']} in any cycle")
        else:
            print(f"{args.case}: PROVED, the mutant changes no output in any cycle")
        return 0
    if re.search(r"Networks are not equivalent|was asserted in frame", text, re.IGNORECASE):
        print(f"{args.case}: NOT EQUIVALENT, an output differs (counterexample in {abc_log})")
        return 1
    print(f"{args.case}: UNDECIDED, see {abc_log}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
