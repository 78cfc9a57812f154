#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_extraction_gap.py : extraction gap on good and broken arrivals
# ---------------------------------------------------------------------------
import os
import subprocess
import sys
import tempfile

FLOW = "tests/cases/extraction_gap_flow.txt"
SIGNOFF = "tests/cases/extraction_gap_signoff.txt"
TRUNCATED = "tests/cases/extraction_gap_truncated.txt"
MACROS_FLOW = "tests/cases/extraction_gap_macros_flow.txt"
MACROS_SIGNOFF = "tests/cases/extraction_gap_macros_signoff.txt"


def run(flow, signoff):
    result = subprocess.run([sys.executable, "scripts/extraction_gap.py", flow, signoff],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    code, output = run(FLOW, SIGNOFF)
    if code != 0 or "worst hold allowance 7.25 ps, behind the ingress gate" not in output:
        print(output)
        print("FAIL: the good arrivals do not give 7.25 ps behind the ingress gate")
        return 1

    # Macro clock pins: inset 4.20 ps late against -0.95 ps early at the row control
    code, output = run(MACROS_FLOW, MACROS_SIGNOFF)
    if code != 0 or not any(line.split()[:4] == ["inset_macros", "4.20", "-0.95", "5.15"] for line in output.splitlines()
                            if line.strip()):
        print(output)
        print("FAIL: the macro arrivals do not give 5.15 ps at the inset macros")
        return 1

    lines = open(SIGNOFF).read().splitlines()
    flow_lines = open(FLOW).read().splitlines()
    without_inset = [line for line in lines if not line.startswith("inset ")]
    broken = {
        "missing pin": (flow_lines, [line for line in lines if "crc_q[1]" not in line]),
        "empty region": ([line for line in flow_lines if not line.startswith("inset ")], without_inset),
        "region changed": (flow_lines, [line.replace("lane3  ", "lane2  ") for line in lines]),
        "macro only once": (open(MACROS_FLOW).read().splitlines(), lines),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        cases = {"truncated copy": (FLOW, TRUNCATED), "missing file": (FLOW, os.path.join(folder, "none.txt"))}
        for case, contents in broken.items():
            paths = []
            for side, content in zip(["flow", "signoff"], contents):
                paths.append(os.path.join(folder, f"{case.replace(' ', '_')}_{side}.txt"))
                open(paths[-1], "w").write("\n".join(content) + "\n")
            cases[case] = tuple(paths)
        for case, (flow, signoff) in cases.items():
            code, output = run(flow, signoff)
            verdict = "fails as it must" if code != 0 else "PASSES WRONGLY"
            print(f"{case:<16} {verdict}: {output.strip().splitlines()[-1]}")
            failures += code == 0
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
