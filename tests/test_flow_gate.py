#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_flow_gate.py : flow gate passes clean figures, fails misses
# ---------------------------------------------------------------------------
import subprocess
import sys

GATE = [sys.executable, "scripts/flow_gate.py", "--name", "foyer_ftu_1500"]
NO_PENDING = ["--pending", "tests/cases/no_pending"]


def gate(reports, pending=NO_PENDING):
    return subprocess.run(GATE + pending + ["--reports", f"tests/cases/{reports}"], capture_output=True, text=True)


failures = []


def expect(name, result, passed, *texts):
    if (result.returncode == 0) != passed or not all(text in result.stdout for text in texts):
        failures.append(name)
        print(f"{name}: exit {result.returncode}\n{result.stdout}{result.stderr}")


# Func slack and router violations
expect("clean figures", gate("flow_gate_pass"), True, "FLOW GATE PASS")
expect("func misses", gate("flow_gate_fail"), False, "14 router violations", "setup -3.0 ps in func at SS",
       "hold -1.2 ps in func at FF")

# Shift slack, listed under the key that sign-off gives it or under another
shift = ("hold -4.0 ps in shift at SS", "hold -12.0 ps in shift at TT", "hold -25.0 ps in shift at FF")
expect("shift hold", gate("flow_gate_shift_hold"), False, *shift)
expect("shift hold listed", gate("flow_gate_shift_hold", ["--pending", "tests/cases/flow_gate_pending_listed"]),
       True, "FLOW GATE PASS")
expect("shift hold under other keys", gate("flow_gate_shift_hold", ["--pending", "tests/cases/flow_gate_pending_other"]),
       False, *shift)

# Reports that are absent or short
expect("missing scene", gate("flow_gate_missing_scene"), False, "no timing line for shift_typical")
expect("missing reports", gate("none"), False, "missing report")

if failures:
    print("flow gate test failed: " + "; ".join(failures))
    sys.exit(1)
print("flow gate test passed")
