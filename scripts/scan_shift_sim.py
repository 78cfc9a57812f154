#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py : shift a pattern through every scan chain
# ---------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7"))
MODEL_DIR = f"{PLATFORM}/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SIMULATE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "simulate.py")
EXTRA_CYCLES = 40
PERIOD_NS = 10

SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.M | re.S)
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)


# One line a chain: index, clock domain and length, then anything (such as its ends)
CHAIN = re.compile(r"^\s*(\d+)\s+(\w+)\s+(\d+)\b")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        found = CHAIN.match(line)
        if not found:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def cell_models(netlist_text, work, macro_models=()):
    """Writes the kit's RVT models under the names of every threshold flavour the netlist uses."""
    # Timing blocks are dropped: the simulator refuses some of their forms, and the shift
    # needs none of them.
    blocks = {}
    for path in MODEL_FILES:
        for found in BLOCK.finditer(SPECIFY.sub("", open(f"{MODEL_DIR}/{path}").read())):
            blocks[found.group(2)] = (found.group(1), found.group(0))
    macros = {}
    for path in macro_models:
        text = SPECIFY.sub("", open(path).read())
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if not names:
            raise ValueError(f"{path}: no module")
        for name in names:
            macros[name] = text
    used = sorted(set(CELL.findall(netlist_text)) - {"module", "input", "output", "wire", "assign"})
    text = ["`timescale 1ns/10ps"]
    text += [body for kind, body in blocks.values() if kind == "primitive"]
    for cell in used:
        if cell in macros:
            text.append(macros[cell])
            continue
        if PHYSICAL.match(cell):
            text.append(f"module {cell};\nendmodule")
            continue
        plain = re.sub(r"_ASAP7_75t_(L|R|SL)$", "_ASAP7_75t_R", cell)
        if plain not in blocks:
            raise ValueError(f"no cell model for {cell}")
        body = blocks[plain][1].replace(f"module {plain}", f"module {cell}", 1)
        # The timing checks drove the delayed copies of the inputs; plain wires stand in
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", body)))
        if delayed:
            body = re.sub(r"endmodule\s*$", "".join(f"  assign delayed_{name} = {name};\n" for name in delayed)
                          + "endmodule", body)
        # Sequential outputs get 100 ps, so that a clock tree without delays cannot race
        if re.match(r"(DFF|SDF|DLL|DHL)", cell):
            body = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #0.1 (\1,", body)
        text.append(body)
    path = os.path.join(work, "cells.v")
    open(path, "w").write("\n\n".join(text) + "\n")
    return path


def top_ports(netlist_text, top):
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", netlist_text, re.M | re.S)
    if not found:
        raise ValueError(f"no module {top} in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def testbench(top, ports, chains, work, seed):
    length = max(count for _, _, count in chains) + EXTRA_CYCLES
    rng = random.Random(seed)
    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");")
    lines.append("  integer cycle;")
    lines.append("  integer errors;")
    for index, _, _ in chains:
        bits = "".join(rng.choice("01") for _ in range(length))
        lines.append(f"  reg [{length - 1}:0] pattern_{index} = {length}'b{bits[::-1]};")
        lines.append(f"  reg [{length - 1}:0] seen_{index};")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        if name in ("scan_mode", "scan_en") or name.endswith("_rst_n"):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    errors = 0;")
    lines.append(f"    #{4 * PERIOD_NS};")
    lines.append(f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin")
    for index, _, _ in chains:
        lines.append(f"      scan_in[{index}] = pattern_{index}[cycle];")
    lines.append(f"      #{PERIOD_NS // 2} scan_clk = 1;")
    lines.append(f"      #{PERIOD_NS // 2} scan_clk = 0;")
    for index, _, _ in chains:
        lines.append(f"      seen_{index}[cycle] = scan_out[{index}];")
    lines.append("    end")
    # The bit shifted in at edge k leaves after edge k + L - 1, inverted once a stage
    for index, domain, count in chains:
        flip = count % 2
        lines.append(f"    for (cycle = 0; cycle + {count} <= {length}; cycle = cycle + 1)")
        lines.append(f"      if (seen_{index}[cycle + {count - 1}] !== (pattern_{index}[cycle] ^ 1'b{flip})) begin")
        lines.append(f"        if (errors < 20) $display(\"chain {index} mismatch: bit %0d in, %b out after {count} edges\","
                     f" cycle, seen_{index}[cycle + {count - 1}]);")
        lines.append("        errors = errors + 1;")
        lines.append("      end")
        lines.append(f"    $display(\"chain {index} {domain} {count} checked\");")
    lines.append("    $display(\"errors %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(work, "scan_tb.v")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--macro-model", action="append", default=[],
                        help="behavioural model of a macro that the netlist holds")
    parser.add_argument("--simulator", default=f"{sys.executable} {SIMULATE}",
                        help="command that takes --top TOP and the source files")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        netlist_text = open(args.netlist).read()
        os.makedirs(args.work, exist_ok=True)
        ports = top_ports(netlist_text, args.top)
        for port in ("scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"):
            if port not in ports:
                raise ValueError(f"the netlist has no port {port}")
        cells = cell_models(netlist_text, args.work, args.macro_model)
        bench = testbench(args.top, ports, chains, args.work, args.seed)
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    command = shlex.split(args.simulator) + ["--top", "scan_tb", bench, args.netlist, cells]
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        print(f"FAIL scan shift: the simulator did not start: {error}")
        return 1
    output = run.stdout
    open(os.path.join(args.work, "scan_sim.log"), "w").write(output + run.stderr)

    checked = set(int(n) for n in re.findall(r"^chain (\d+) \w+ \d+ checked$", output, re.M))
    errors = re.search(r"^errors (\d+)$", output, re.M)
    for line in output.splitlines():
        if "mismatch" in line:
            print(line)
    print(f"{'chain':>5} {'domain':<10} {'flops':>6}")
    for index, domain, count in chains:
        print(f"{index:>5} {domain:<10} {count:>6}")
    missing = [index for index, _, _ in chains if index not in checked]
    if run.returncode != 0 or errors is None or missing:
        print("\n".join((output + run.stderr).strip().splitlines()[-5:]))
        print(f"FAIL scan shift: the simulation ended with exit {run.returncode} (chains not checked: {missing})")
        return 1
    if int(errors.group(1)):
        print(f"FAIL scan shift: {errors.group(1)} bits came out wrong")
        return 1
    print(f"PASS scan shift: {len(chains)} chains, {sum(c for _, _, c in chains)} flops, every bit out as shifted in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
