#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck.py : jobs, netlist copies and cuts, runs of eqcheck
# ---------------------------------------------------------------------------
import argparse
import gzip
import json
import os
import re
import subprocess
import sys

# Findings of gatesyn ref after which an x of the RTL may take any value
DONT_CARE_FINDINGS = ("x", "undriven", "full_case", "parallel_case")
REFUSED_FINDINGS = ("z", "stop")


def fail(message):
    print(f"eqcheck.py: {message}", file=sys.stderr)
    sys.exit(2)


def top_module(text, top):
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in the netlist")
    end = text.find("endmodule", match.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return match, end


def remove_ports(text, top, ports):
    """Turns each named output of the top into a plain wire, so that its drivers stay."""
    match, end = top_module(text, top)
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} is not in the port list of {top}")
        names.remove(port)
    header = f"module {top} ({', '.join(names)});"

    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            fail(f"output {port} is declared {count} times in {top}")
    return text[:match.start()] + header + body + text[end:]


def read_findings(path):
    kinds = {}
    for line in open(path):
        words = line.split()
        if words:
            kinds.setdefault(words[0], []).append(line.strip())
    return kinds


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    # Real folder
    # The checker refuses paths through a link, and build/ is one.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    reference = os.path.join(inputs, "ref.v")
    needed = [reference, reference + ".boxes", os.path.join(inputs, "findings.txt"),
              os.path.join(inputs, "stages", "hints.lec"), args.netlist, *args.lib]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Netlist copy without the scan outputs
    text = open(args.netlist).read()
    for clock in clocks:
        if not re.search(rf"^\s*input\s+{re.escape(clock)}\s*;", text, re.M):
            fail(f"clock {clock} is not an input of the netlist")
    for port in [item.split("=")[0] for item in args.constant]:
        if not re.search(rf"^\s*input\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", text, re.M):
            fail(f"held port {port} is not an input of the netlist")
    candidate = os.path.join(inputs, "net.v")
    with open(candidate, "w") as stream:
        stream.write(remove_ports(text, top, args.remove_port))

    # Treatment of x in the RTL
    findings = read_findings(os.path.join(inputs, "findings.txt"))
    refused = [line for kind in REFUSED_FINDINGS for line in findings.get(kind, [])]
    if refused:
        fail("the reference holds what this job does not cover: " + "; ".join(refused))
    loose = [line for kind in DONT_CARE_FINDINGS for line in findings.get(kind, [])]
    golden_x = "dont_care" if loose else "free"
    for line in loose:
        print(f"golden_x dont_care for: {line}")

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"constants: {{{constants}}}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    job = os.path.join(work, "job.yaml")
    with open(job, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"job {job}: {len(clocks)} clocks, golden_x {golden_x}, removed {' '.join(args.remove_port) or 'nothing'}")
    return 0


def run_job(args):
    work = os.path.realpath(args.work)
    job = os.path.join(work, "job.yaml")
    if not os.path.isfile(job):
        fail(f"missing job {job}")
    budget = None
    for line in open(job):
        if line.startswith("budget_wall_s:"):
            budget = int(line.split(":")[1])
    if budget is None:
        fail(f"{job} sets no budget_wall_s")

    # A stale report must never stand for this run
    report = os.path.join(work, "report.json")
    if os.path.exists(report):
        os.remove(report)

    # The checker keeps to its budget; the outer limit only catches a hang.
    command = ["eqcheck", "--config", "job.yaml"]
    try:
        result = subprocess.run(command, cwd=work, timeout=budget + 300, capture_output=True, text=True)
    except FileNotFoundError:
        fail("eqcheck is not installed")
    except subprocess.TimeoutExpired:
        fail(f"no end after {budget + 300} s")
    with open(os.path.join(work, "run.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    verdicts = [line.split("Verdict: ", 1)[1] for line in result.stdout.splitlines() if "Verdict: " in line]
    print(verdicts[-1] if verdicts else f"no verdict, exit {result.returncode}")

    # Exit 0 counts only with a report that says the same
    if result.returncode != 0:
        return result.returncode
    if not os.path.isfile(report):
        fail("exit 0 but no report")
    summary = json.load(open(report))
    if summary.get("verdict") != "EQUIVALENT" or summary.get("exit_code") != 0:
        fail(f"exit 0 but the report says {summary.get('verdict')}")
    resources = summary.get("resources", {})
    counted = summary.get("counted", {})
    print(f"outputs {counted.get('outputs_compared')}, box pins {counted.get('box_pins_compared')}, "
          f"stores {counted.get('stores')}, wall {resources.get('wall_s', 0):.1f} s, "
          f"peak {resources.get('peak_rss_mb')} MB")
    return 0


# ---------------------------------------------------------------------------
# Unit proof of register next states
# ---------------------------------------------------------------------------

CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)", re.S)
DFF = re.compile(r"^\s*\\\$dff\s+#\((.*?)\)\s*(\S+)\s*\((.*?)\);", re.S | re.M)
WORD_CELL = re.compile(r"^\s*\\\$(\w+)\s", re.M)
REGISTER_CELLS = ("dff", "dffe", "adff", "adffe", "sdff", "sdffe", "sdffce", "aldff", "dffsr", "dlatch",
                  "adlatch", "sr", "mem", "mem_v2")


def read_cells(libraries):
    """Output pins of every cell, and the cells that hold state."""
    outputs = {}
    stateful = set()
    holding = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(|clock_gating_integrated_cell\s*:")
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            text = stream.read()
        blocks = re.split(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M)
        for index in range(1, len(blocks), 2):
            name, body = blocks[index], blocks[index + 1]
            outputs[name] = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
            if holding.search(body):
                stateful.add(name)
    return outputs, stateful


def bit_name(net):
    """Register name and bit of an instance such as u_packer.term[3]$_DFF_P_."""
    plain = net.lstrip("\\").strip().split("$", 1)[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", plain)
    return (match.group(1), int(match.group(2))) if match else (plain, None)


def cut_reference(text, unit, registers):
    """The unit's reference with every register cut: outputs become inputs, next states outputs."""
    match = re.search(rf"^module\s+{re.escape(unit)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        fail(f"no module {unit} in the unit reference")
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    kinds = set(WORD_CELL.findall(body))
    stores = sorted(kinds & set(REGISTER_CELLS) - {"dff"})
    if stores:
        fail(f"the unit reference holds registers other than $dff: {' '.join(stores)}")

    # Register outputs as inputs
    widths = {}
    next_states = {}
    for cell in DFF.finditer(body):
        pins = dict(PIN.findall(cell.group(3)))
        state, following = pins["Q"].strip(), pins["D"].strip()
        if not re.fullmatch(r"\w+", state):
            fail(f"register {cell.group(2)} drives {state}, not one whole wire")
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", cell.group(1))
        widths[state] = int(width.group(1)) if width else 1
        next_states[state] = following
    missing = [name for name in registers if name not in next_states]
    if missing:
        fail(f"no register {' '.join(missing)} in {unit}")
    body = DFF.sub("", body)

    # Old ports turn into wires
    body = re.sub(r"^(\s*)(input|output)\b[^;]*;\n", "", body, flags=re.M)
    for state, width in widths.items():
        declaration = re.compile(rf"^(\s*)wire(\s+\[[^\]]*\])?\s+{state}\s*;", re.M)
        body, count = declaration.subn(rf"\1input\2 {state};", body)
        if count != 1:
            fail(f"wire {state} is declared {count} times in {unit}")
    lines = []
    for name in registers:
        lines.append(f"  output [{widths[name] - 1}:0] next_{name};")
        lines.append(f"  assign next_{name} = {next_states[name]};")
    ports = list(widths) + [f"next_{name}" for name in registers]
    module = f"module {unit}({', '.join(ports)});\n" + body.lstrip("\n") + "\n".join(lines) + "\n"
    return text[:match.start()] + module + text[end:], widths


def cut_netlist(text, top, unit, instance, registers, widths, cells):
    """The fan-in of the named registers' D pins in a flat netlist, cut at every register."""
    outputs, stateful = cells
    match, end = top_module(text, top)
    body = text[match.end():end]

    drivers = {}
    found = {}
    prefix = instance + "."
    for cell in CELL.finditer(body):
        kind, name, pins = cell.group(1), cell.group(2), dict(PIN.findall(cell.group(3)))
        if kind not in outputs:
            fail(f"cell {kind} of {name} is in no library")
        for pin in outputs[kind]:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (kind, name, pin, cell.group(0))
        register, bit = bit_name(name)
        if kind in stateful and register.startswith(prefix) and register[len(prefix):] in registers:
            if "D" not in pins:
                fail(f"register {name} has no D pin")
            found[(register[len(prefix):], bit or 0)] = pins["D"]
    for name in registers:
        for bit in range(widths[name]):
            if (name, bit) not in found:
                fail(f"no register {prefix}{name}[{bit}] in the netlist")

    # Walk back to register outputs
    kept = {}
    states = {}
    nets = set()
    pending = list(found.values())
    while pending:
        net = pending.pop()
        if net in nets or re.fullmatch(r"1'b[01]", net):
            continue
        nets.add(net)
        if net not in drivers:
            fail(f"net {net} in the fan-in is a port or has no driver")
        kind, name, pin, source = drivers[net]
        if kind in stateful:
            register, bit = bit_name(name)
            state = register[len(prefix):] if register.startswith(prefix) else None
            if state not in widths:
                fail(f"the fan-in reaches {name}, which is not a register of {instance}")
            if pin not in ("Q", "QN"):
                fail(f"the fan-in reaches pin {pin} of {name}")
            states[net] = (state, bit, pin == "QN")
            continue
        kept[name] = source
        pins = dict(PIN.findall(source[source.index("("):]))
        pending += [value for key, value in pins.items() if key not in outputs[kind] and value]

    ports = list(widths) + [f"next_{name}" for name in registers]
    lines = [f"module {unit}({', '.join(ports)});"]
    for state, width in widths.items():
        lines.append(f"  input [{width - 1}:0] {state};" if width > 1 else f"  input {state};")
    for name in registers:
        lines.append(f"  output [{widths[name] - 1}:0] next_{name};")
    for net in sorted(nets - set(states)):
        lines.append(f"  wire {net};")
    for net, (state, bit, inverted) in sorted(states.items()):
        lines.append(f"  wire {net};")
        value = f"{state}[{bit}]" if widths[state] > 1 else state
        lines.append(f"  assign {net} = {'~' if inverted else ''}{value};")
    for name in sorted(kept):
        lines.append(" " + kept[name].strip())
    for (name, bit), net in sorted(found.items()):
        lines.append(f"  assign next_{name}[{bit}] = {net};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(kept), len(states)


def write_unit(args):
    # Each register output of the cut stands for the RTL register of the same name, so this
    # proves next states only; the proof of the whole netlist covers the ports.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    for path in (args.reference, args.netlist, *args.lib):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(inputs, exist_ok=True)

    golden, widths = cut_reference(open(args.reference).read(), args.unit, args.register)
    with open(os.path.join(inputs, "ref.v"), "w") as stream:
        stream.write(golden)
    with open(os.path.join(inputs, "ref.v.boxes"), "w") as stream:
        stream.write("")

    cells = read_cells(args.lib)
    design = json.load(open(args.design))
    candidate, count, cut = cut_netlist(open(args.netlist).read(), design["top"], args.unit, args.instance,
                                        args.register, widths, cells)
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(candidate)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.unit}'",
        f"verilog_design2_top: '{args.unit}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "registers: paired",
        "golden_x: free",
        "coarse_cells: true",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    bits = sum(widths[name] for name in args.register)
    print(f"unit {args.instance}: {bits} next states of {' '.join(args.register)}, "
          f"{count} cells cut at {cut} register outputs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prepares and runs an equivalence check of a netlist against the RTL.")
    steps = parser.add_subparsers(dest="step", required=True)

    job = steps.add_parser("job", help="netlist copy and job file")
    job.add_argument("--design", required=True, help="design.json")
    job.add_argument("--netlist", required=True)
    job.add_argument("--work", required=True, help="folder that the check runs in; inputs lie in its in/")
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    job.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    job.add_argument("--budget", type=int, required=True, help="wall seconds")
    job.add_argument("--threads", type=int, default=1)

    run = steps.add_parser("run", help="runs the job of a folder; exit 0 only on a proof")
    run.add_argument("--work", required=True)

    unit = steps.add_parser("unit", help="job on the next states of a unit's registers, cut at registers")
    unit.add_argument("--design", required=True, help="design.json")
    unit.add_argument("--netlist", required=True, help="flat netlist of the top")
    unit.add_argument("--reference", required=True, help="reference of the unit alone")
    unit.add_argument("--unit", required=True, help="module of the unit")
    unit.add_argument("--instance", required=True, help="instance path of the unit in the top")
    unit.add_argument("--register", action="append", required=True, help="register of the unit to prove")
    unit.add_argument("--work", required=True)
    unit.add_argument("--lib", action="append", default=[])
    unit.add_argument("--budget", type=int, required=True, help="wall seconds")
    unit.add_argument("--threads", type=int, default=1)

    args = parser.parse_args()
    actions = {"job": write_job, "run": run_job, "unit": write_unit}
    return actions[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
