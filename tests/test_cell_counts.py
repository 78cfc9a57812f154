#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_cell_counts.py : SLVT share check fails over its limit
# ---------------------------------------------------------------------------
import subprocess
import sys

run = subprocess.run([sys.executable, "flow/cell_counts.py", "tests/cases/slvt_heavy.v", "25"],
                     capture_output=True, text=True)
if run.returncode == 0 or "MISS SLVT share 66.7%" not in run.stdout:
    print("an SLVT share of 67% was passed")
    sys.exit(1)
empty = subprocess.run([sys.executable, "flow/cell_counts.py", "tests/cases/flow_gate_pass/eco.txt", "25"],
                       capture_output=True, text=True)
if empty.returncode == 0:
    print("a file without cells was passed")
    sys.exit(1)
print("cell count test passed")
