#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_equivalence.py : equivalence check on a broken netlist copy
# ---------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

CELL = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}

# Registers whose fan-in is broken
# A change in a lane reaches the ports only after a whole frame has been set up. The
# check found no trace to it from power-up or from reset and ended without a verdict
# (exit 2). The read data of the register block shows a change at a port within a few
# cycles, so there the check must find the difference itself (exit 1).
REGISTERS = "\\u_registers.reg_rdata["


def register_gate(text, prefix, depth=6):
    """First AND gate in the fan-in of the named registers, nearest the registers first."""
    drivers = {}
    registers = []
    for cell in CELL.finditer(text):
        kind, name, pins = cell.group(1), cell.group(2), dict(PIN.findall(cell.group(3)))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = (kind, name, pins, cell.start(1))
        if name.startswith(prefix) and "D" in pins:
            registers.append(pins["D"].strip())

    level = registers
    seen = set()
    for _ in range(depth):
        found = []
        following = []
        for net in level:
            if net in seen or net not in drivers:
                continue
            seen.add(net)
            kind, name, pins, start = drivers[net]
            if re.match(r"AND[23]x[1246]_ASAP7_75t_", kind):
                found.append((start, kind, name))
            following += [value.strip() for pin, value in pins.items() if pin not in OUTPUT_PINS]
        if found:
            return min(found)
        level = following
    return None


def first_xor(text):
    """Start, kind and name of the first XOR gate."""
    cell = re.search(r"^\s*(XOR2x\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)", text, re.M)
    return (cell.start(1), cell.group(1), cell.group(2)) if cell else None


def run(runner, work):
    result = subprocess.run([*shlex.split(runner), "--work", work], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines[-1] if lines else ""


def prepare(source, work, netlist_text):
    """A run folder beside the good one, with the same job and the given netlist."""
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(os.path.join(source, "job.yaml"), work)
    for name in ("ref.v", "ref.v.boxes", "findings.txt"):
        if os.path.exists(os.path.join(source, "in", name)):
            os.link(os.path.join(source, "in", name), os.path.join(work, "in", name))
    if os.path.isdir(os.path.join(source, "in", "stages")):
        shutil.copytree(os.path.join(source, "in", "stages"), os.path.join(work, "in", "stages"),
                        copy_function=os.link)
    if netlist_text is not None:
        with open(os.path.join(work, "in", "net.v"), "w") as stream:
            stream.write(netlist_text)


def main():
    parser = argparse.ArgumentParser(description="Runs the equivalence job of a folder on broken netlist copies.")
    parser.add_argument("--work", required=True, help="folder of a prepared job")
    parser.add_argument("--runner", required=True, help="command that runs the job of a folder given by --work")
    parser.add_argument("--cut", action="store_true",
                        help="the netlist is cut at its registers; its first XOR gate is changed instead")
    args = parser.parse_args()

    source = os.path.realpath(args.work)
    text = open(os.path.join(source, "in", "net.v")).read()
    if args.cut:
        gate, old, new = first_xor(text), "XOR", "XNOR"
    else:
        gate, old, new = register_gate(text, REGISTERS), "AND", "OR"
    if gate is None:
        print(f"FAIL: no {old} gate found")
        return 1
    start, kind, name = gate
    swapped = kind.replace(old, new, 1)
    broken = text[:start] + swapped + text[start + len(kind):]
    print(f"changed {name}: {kind} to {swapped}")

    # The changed gate must end as a difference (exit 1), the missing netlist with any failure
    cases = {
        f"{old} swapped for {new}": (broken, {1}),
        "netlist missing": (None, None),
    }
    failures = 0
    for case, (netlist_text, codes) in cases.items():
        work = os.path.join(source, "broken_" + case.replace(" ", "_"))
        prepare(source, work, netlist_text)
        code, last = run(args.runner, work)
        failed = code != 0 and (codes is None or code in codes)
        print(f"{case:<20} exit {code}, {'fails as it must' if failed else 'DOES NOT FAIL AS IT MUST'}: {last}")
        failures += not failed
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
