#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_compare_constraints.py : derivative constraints held to the mission's
# ---------------------------------------------------------------------------

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_constraints.py"


def run(*files):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, files)], capture_output=True, text=True)


failures = []

# The committed pairs
for mode in ("func", "shift"):
    result = run(ROOT / f"constraints/{mode}.sdc", ROOT / f"constraints/w256/{mode}.sdc")
    if result.returncode != 0:
        failures.append(f"{mode}: {result.stdout.strip()}")

# A changed budget, a lost line and a missing file must each fail
text = (ROOT / "constraints/w256/func.sdc").read_text()
with tempfile.TemporaryDirectory() as folder:
    changed = Path(folder) / "changed.sdc"
    changed.write_text(text.replace("-max 320.0", "-max 300.0", 1))
    shorter = Path(folder) / "shorter.sdc"
    shorter.write_text("\n".join(text.splitlines()[:-1]) + "\n")
    for name, path in (("changed budget", changed), ("lost line", shorter), ("missing file", Path(folder) / "none.sdc")):
        if run(ROOT / "constraints/func.sdc", path).returncode == 0:
            failures.append(f"{name} passed")

for failure in failures:
    print("FAIL", failure)
print("test_compare_constraints:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
