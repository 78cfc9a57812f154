#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_sim.py : four-state reset simulation of RTL or netlist
# ---------------------------------------------------------------------------
import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from scan_shift_sim import cell_models  # noqa: E402

BENCH = "tests/reset/reset_x_tb.sv"
PASS = "RESET_X PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of the design file when left out")
    parser.add_argument("--work", default="build/reset_sim")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design file's")
    parser.add_argument("--macro-model", required=True,
                        help="macro model: the kit's for a netlist, the bench's for the RTL")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # sources
    if args.netlist:
        text = open(args.netlist).read()
        sources = [cell_models(text, args.work, [args.macro_model]), args.netlist]
    else:
        design = json.load(open(args.design))
        kit = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
        models = [f"{kit}/asap7sc7p5t_{group}_RVT_TT_201020.v" for group in ("AO", "INVBUF", "OA", "SIMPLE")]
        models.append(f"{kit}/asap7sc7p5t_SEQ_RVT_TT_220101.v")
        sources = models + (args.rtl or design["files"]) + [args.macro_model]

    # four-state run, every register starting unknown
    command = ["poppy", "sim", BENCH, *sources, "--top", "reset_x_tb", "-nospecify", "--threads", "4"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    log = run.stdout + run.stderr
    open(os.path.join(args.work, "reset_sim.log"), "w").write(log)
    print("\n".join(log.splitlines()[-6:]))
    if run.returncode != 0 or PASS not in log:
        print(f"reset simulation failed (exit {run.returncode})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
