#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_handoff_sdc.py : hand-off constraints cleaning and comparison
# ---------------------------------------------------------------------------

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "handoff_sdc.py"
CASES = ROOT / "tests" / "cases"


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


failures = []
with tempfile.TemporaryDirectory() as folder:
    folder = Path(folder)

    # Clean: writer's header out, driving cell without library, repeats out, both
    # multi-line exceptions kept, reference pin in the header
    output = folder / "foyer_ftu_func_1410.sdc"
    result = run("clean", CASES / "handoff_written.sdc", output, "--references", CASES / "handoff_references.txt",
                 "--grade", "1410", "--mode", "func")
    text = output.read_text() if result.returncode == 0 else ""
    checks = {
        "clean runs": result.returncode == 0,
        "writer header removed": "generated-by" not in text and "# libraries:" not in text,
        "library removed": "-library" not in text and "set_driving_cell -lib_cell BUFx2" in text,
        "repeat removed": text.count("set_timing_derate") == 1,
        "exceptions kept": text.count("set_max_delay") == 2 and "-from [get_ports {desc_rst_n}] 4000.000" in text,
        "reference named": "core_clk  u_a/CLK  slow -0.12" in text,
        "banner": text.startswith("# ---") and "foyer_ftu_func_1410.sdc : func constraints" in text,
    }
    failures += [name for name, passed in checks.items() if not passed]

    # Clean must refuse a file without clocks and unreadable references
    empty = folder / "empty.sdc"
    empty.write_text("current_design foyer_ftu\n")
    if run("clean", empty, folder / "x.sdc", "--references", CASES / "handoff_references.txt",
           "--grade", "1410", "--mode", "func").returncode == 0:
        failures.append("file without clocks passed")
    bad = folder / "bad.txt"
    bad.write_text("reference core_clk\n")
    if run("clean", CASES / "handoff_written.sdc", folder / "x.sdc", "--references", bad,
           "--grade", "1410", "--mode", "func").returncode == 0:
        failures.append("unreadable references passed")

    # Compare: equal figures pass, a moved figure, a missing one and an unparsed line fail
    source = folder / "source.txt"
    source.write_text("setup 11.528\nhold 13.059\n")
    same = folder / "same.txt"
    same.write_text("setup 11.528\nhold 13.059\n")
    moved = folder / "moved.txt"
    moved.write_text("setup 11.528\nhold 12.900\n")
    short = folder / "short.txt"
    short.write_text("setup 11.528\n")
    garbled = folder / "garbled.txt"
    garbled.write_text("setup 11.528\nhold n/a\n")
    if run("compare", source, same).returncode != 0:
        failures.append("equal figures failed")
    for name, path in (("moved", moved), ("short", short), ("garbled", garbled), ("missing", folder / "none.txt")):
        if run("compare", source, path).returncode == 0:
            failures.append(f"{name} figures passed")

for failure in failures:
    print("FAIL", failure)
print("test_handoff_sdc:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
