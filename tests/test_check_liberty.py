#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_check_liberty.py : Liberty check on good and broken models
# ---------------------------------------------------------------------------
import os
import re
import subprocess
import sys
import tempfile

MODEL = "tests/cases/liberty_model_ss.lib"
FIGURES = "tests/cases/liberty_figures_ss.txt"


def run(model, figures):
    result = subprocess.run([sys.executable, "scripts/check_liberty.py", model, figures],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def shift_first_value(text, pin, timing_type, table, change):
    """The model with the first value of one table of one pin moved by change ps"""
    start = text.index(f'pin("{pin}")')
    arc = text.index(f"timing_type : {timing_type};", start)
    values = text.index("values(\"", text.index(f"{table}(", arc)) + len("values(\"")
    end = re.compile(r"[,\"]").search(text, values).start()
    return text[:values] + f"{float(text[values:end]) + change:g}" + text[end:]


def drop_arc(text, pin, timing_type):
    """The model without one timing group of one pin"""
    start = text.index(f'pin("{pin}")')
    arc = text.index(f"timing_type : {timing_type};", start)
    group = text.rindex("timing() {", start, arc)
    depth, position = 0, group
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                break
        position += 1
    return text[:group] + text[position + 1:]


def main():
    code, output = run(MODEL, FIGURES)
    if code != 0:
        print(output)
        print("FAIL: the good model does not pass")
        return 1

    model = open(MODEL).read()
    figures = open(FIGURES).read().splitlines()
    broken = {
        "setup arc 10 ps off": (shift_first_value(model, "ing_valid", "setup_rising", "rise_constraint", 10.0), None),
        "hold arc 3 ps off": (shift_first_value(model, "desc_valid", "hold_rising", "rise_constraint", -3.0), None),
        "output arc 2% off": (shift_first_value(model, "egr_eop", "rising_edge", "cell_fall", 9.5), None),
        "arc missing": (drop_arc(model, "reg_addr[3]", "hold_rising"), None),
        "fast corner's model": (model.replace("library (foyer_ftu_ss)", "library (foyer_ftu_ff)"), None),
        "model cut short": (model[:len(model) // 2], None),
        "missing model": (None, None),
        "figure missing": (model, [line for line in figures if not line.startswith("input ing_valid core_clk hold fall")]),
        "figures cut short": (model, figures[:-1]),
        "unparsed figure": (model, figures[:-1] + ["input ing_valid core_clk setup rise"] + figures[-1:]),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for case, (model_text, figure_lines) in broken.items():
            stem = os.path.join(folder, case.replace(" ", "_").replace("'", ""))
            model_path, figures_path = stem + ".lib", FIGURES
            if model_text is not None:
                open(model_path, "w").write(model_text)
            if figure_lines is not None:
                figures_path = stem + ".txt"
                open(figures_path, "w").write("\n".join(figure_lines) + "\n")
            code, output = run(model_path, figures_path)
            reason = [line.strip() for line in output.splitlines() if "MISS" in line or "ERROR" in line or "FAIL " in line]
            verdict = "fails as it must" if code != 0 else "PASSES WRONGLY"
            print(f"{case:<20} {verdict}: {reason[0] if reason else output.strip().splitlines()[-1]}")
            failures += code == 0
    if failures:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
