#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_clock_report.py : clock report on good and broken figures
# ---------------------------------------------------------------------------
import os
import subprocess
import sys
import tempfile

GOOD = "tests/cases/clock_figures_pass.txt"


def run(path):
    result = subprocess.run([sys.executable, "scripts/clock_report.py", path], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    code, output = run(GOOD)
    if code != 0:
        print(output)
        print("FAIL: the good figures do not pass")
        return 1
    if not any(line.split()[:2] == ["lane0", "slow"] and line.split()[-1] == "338.1" for line in output.splitlines()):
        print(output)
        print("FAIL: the late arrival of lane0 at slow is not in the table")
        return 1

    lines = open(GOOD).read().splitlines()
    broken = {
        "missing file": None,
        "unparsed line": lines + ["latency slow domain sinks many"],
        "missing region": [line for line in lines if not line.startswith("latency fast inset ")],
        "skew over 60 ps": [line.replace("min 280.0 max 320.0", "min 250.0 max 320.0")
                            if line.startswith("latency slow domain ") else line for line in lines],
        "enable 20 um away": [line.replace("distance 4.10", "distance 20.00")
                              if line.startswith("enable lane1 ") else line for line in lines],
        "gating hold miss": [line.replace("hold 40.2", "hold -3.0")
                             if line.startswith("gating inset fast ") else line for line in lines],
        "share under 85%": [line.replace("14212 of 15009", "12000 of 15009") for line in lines],
        "late arrival missing": [line.split(" late ")[0] if line.startswith("latency fast lane2 ") else line
                                 for line in lines],
        "late under nominal": [line.replace("late 338.1", "late 310.0")
                               if line.startswith("latency slow lane0 ") else line for line in lines],
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for case, content in broken.items():
            path = os.path.join(folder, case.replace(" ", "_") + ".txt")
            if content is not None:
                open(path, "w").write("\n".join(content) + "\n")
            code, output = run(path)
            verdict = "fails as it must" if code != 0 else "PASSES WRONGLY"
            print(f"{case:<20} {verdict}: {output.strip().splitlines()[-1]}")
            failures += code == 0
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
