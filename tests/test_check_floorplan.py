#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on a placed and a broken DEF
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys

BUILD = os.environ.get("PLACED_DIR") or os.environ.get("BUILD_DIR", "build/flow")
PLACED = f"{BUILD}/placed.def"
ROTATED = f"{BUILD}/test_rotated_macro.def"
CONFIG = os.environ.get("FLOW_CONFIG", "flow/configs/foyer_ftu.tcl")


def run_check(definition):
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", definition,
                             "--settings", "flow/settings.tcl", CONFIG], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    if not os.path.exists(PLACED):
        print(f"FAIL: {PLACED} is missing; run make place first")
        return 1

    code, output = run_check(PLACED)
    if code != 0:
        print(output)
        print("FAIL: the placed design does not pass")
        return 1

    # One line-buffer macro turned upside down (R180) must fail the tier check
    text = open(PLACED).read()
    rotated, count = re.subn(r"(g_slot\\\[2\\\]\.u_sram\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )F?N ;",
                             r"\1S ;", text, count=1)
    if count != 1:
        print("FAIL: no macro found to rotate")
        return 1
    open(ROTATED, "w").write(rotated)
    code, output = run_check(ROTATED)
    failed = [line for line in output.splitlines() if line.startswith("FAIL")]
    print("\n".join(failed))
    if code == 0 or not any("macro tiers" in line for line in failed):
        print("FAIL: the rotated macro was not caught")
        return 1
    print("PASS: placed design passes, rotated macro fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
