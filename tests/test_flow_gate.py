#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_flow_gate.py : flow gate passes clean figures, fails misses
# ---------------------------------------------------------------------------
import subprocess
import sys

GATE = [sys.executable, "scripts/flow_gate.py", "--pending", "tests/cases/no_pending"]

clean = subprocess.run(GATE + ["--reports", "tests/cases/flow_gate_pass"])
dirty = subprocess.run(GATE + ["--reports", "tests/cases/flow_gate_fail"], capture_output=True, text=True)
missing = subprocess.run(GATE + ["--reports", "tests/cases/none"], capture_output=True, text=True)

failures = []
if clean.returncode != 0:
    failures.append("clean figures were refused")
if dirty.returncode == 0 or "14 router violations" not in dirty.stdout:
    failures.append("misses were passed")
if missing.returncode == 0:
    failures.append("a missing report was passed")
if failures:
    print("; ".join(failures))
    sys.exit(1)
print("flow gate test passed")
