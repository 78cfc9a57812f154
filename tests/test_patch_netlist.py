#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_patch_netlist.py : ECO netlist patch on good and bad inputs
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def patch(name, output):
    return subprocess.run([sys.executable, os.path.join(ROOT, "eco", "patch_netlist.py"),
                           "--netlist", os.path.join(CASES, "eco_base.v"),
                           "--patch", os.path.join(CASES, name), "--output", output,
                           "--new-prefix", "frame_"],
                          capture_output=True, text=True)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        output = os.path.join(work, "patched.v")
        result = patch("eco_good.eco", output)
        if result.returncode != 0:
            failures.append(f"good patch refused: {result.stderr.strip()}")
        else:
            text = open(output).read()
            checks = {
                "new flop between the two": re.search(r"second\$_DFF_P_\s*\(.*?\.SI\(frame_q_n\)", text, re.S),
                "new flop after the first": re.search(r"third\$_DFF_P_\s*\(.*?\.SI\(q1_n\)", text, re.S),
                "moved pin": re.search(r"g3\s*\(\.A\(frame_q_n\)", text),
                "new nets declared": text.index(" wire frame_d;") < text.index("SDFHx1"),
            }
            failures += [name for name, found in checks.items() if not found]
        for name in ("eco_bad_net.eco", "eco_bad_cell.eco", "eco_bad_line.eco"):
            if patch(name, output).returncode == 0:
                failures.append(f"{name} was accepted")
    for failure in failures:
        print(f"FAIL {failure}")
    print("patch_netlist tests: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
