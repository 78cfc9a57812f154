#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck.py : job, netlist copy and run of eqcheck
# ---------------------------------------------------------------------------
import argparse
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

    args = parser.parse_args()
    return write_job(args) if args.step == "job" else run_job(args)


if __name__ == "__main__":
    sys.exit(main())
