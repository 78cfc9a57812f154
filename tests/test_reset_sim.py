#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_reset_sim.py : reset simulation must fail on a cut reset
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
model = sys.argv[2] if len(sys.argv) > 2 else os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v")
work = os.path.join(os.path.dirname(netlist) or ".", "reset_sim_test")
os.makedirs(work, exist_ok=True)

# The core reset synchronizer's first stage loses its input, so the whole core
# comes out of power-up unknown and stays so.
text = open(netlist).read()
stage = re.compile(r"(\\u_core_reset_sync\.u_sync\.stage\S*\s*\(.*?\.D\()([^)]*)(\))", re.S)
cut, count = stage.subn(r"\1reset_cut\3", text, count=1)
if count != 1:
    print("no first stage of the core reset synchronizer found")
    sys.exit(1)
cut = cut.replace(" input core_rst_n;", " input core_rst_n;\n wire reset_cut;", 1)
broken = os.path.join(work, "cut_reset.v")
open(broken, "w").write(cut)

run = subprocess.run([sys.executable, "tools/reset_sim.py", "--netlist", broken, "--work", work, "--macro-model", model])
if run.returncode == 0:
    print("reset simulation passed a netlist with a cut reset")
    sys.exit(1)
print("reset simulation failed on the cut reset, as it must")
