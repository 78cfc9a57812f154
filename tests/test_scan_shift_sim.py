#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_scan_shift_sim.py : shift simulation on good and broken chains
# ---------------------------------------------------------------------------
import os
import subprocess
import sys
import tempfile

NETLIST = "tests/cases/scan_two_chains.v"
CHAINS = "tests/cases/scan_two_chains.txt"


def run(netlist, chains, work, options=()):
    result = subprocess.run([sys.executable, "scripts/scan_shift_sim.py", "--netlist", netlist, "--chains", chains,
                             "--top", "scan_pair", "--work", work, *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    with tempfile.TemporaryDirectory() as folder:
        code, output = run(NETLIST, CHAINS, os.path.join(folder, "good"))
        if code != 0:
            print(output)
            print("FAIL: the good chains do not pass")
            return 1

        text = open(NETLIST).read()
        broken = {
            # Stage 2 of chain 1 takes stage 0's output, so the chain is one flop short
            "chain one flop short": (text.replace(".SI(b1_buffered)", ".SI(b0)"), CHAINS, ()),
            # Stage 1 of chain 0 shifts a constant
            "chain cut by a tie": (text.replace(".SE(scan_en), .SI(a0)", ".SE(scan_en), .SI(1'b0)"), CHAINS, ()),
            "chain file missing": (text, os.path.join(folder, "none.txt"), ()),
            "simulator missing": (text, CHAINS, ("--simulator", os.path.join(folder, "no_simulator"))),
        }
        failures = 0
        for case, (netlist_text, chains, options) in broken.items():
            netlist = os.path.join(folder, case.replace(" ", "_") + ".v")
            open(netlist, "w").write(netlist_text)
            code, output = run(netlist, chains, os.path.join(folder, case.replace(" ", "_")), options)
            verdict = "fails as it must" if code != 0 else "PASSES WRONGLY"
            print(f"{case:<22} {verdict}: {output.strip().splitlines()[-1]}")
            failures += code == 0
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
