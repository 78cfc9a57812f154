#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_constraints.py : derivative constraints against the mission's
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

BANNER = re.compile(r"^# (\w+\.sdc) : (.+) of (\w+)$")
MACROS = {"fakeram_256x128", "fakeram7_256x256"}


def normalized(lines):
    kept = []
    for number, line in enumerate(lines, 1):
        match = BANNER.match(line)
        if number == 2 and match:
            line = f"# {match.group(1)} : {match.group(2)} of TOP"
        for macro in MACROS:
            line = line.replace(f"*/{macro}]", "*/MACRO]")
        kept.append(line)
    return kept


def compare(mission, derivative):
    left = normalized(Path(mission).read_text().splitlines())
    right = normalized(Path(derivative).read_text().splitlines())
    problems = []
    if not left or not right:
        problems.append("empty constraints file")
    for number, (a, b) in enumerate(zip(left, right), 1):
        if a != b:
            problems.append(f"line {number}: {a!r} against {b!r}")
    if len(left) != len(right):
        problems.append(f"{len(left)} lines against {len(right)}")
    if not any("*/MACRO]" in line for line in right):
        problems.append("no macro derate")
    return problems


parser = argparse.ArgumentParser()
parser.add_argument("pairs", nargs="+", help="MISSION.sdc DERIVATIVE.sdc ...")
args = parser.parse_args()
if len(args.pairs) % 2:
    sys.exit("give the files in pairs")

failed = False
for mission, derivative in zip(args.pairs[::2], args.pairs[1::2]):
    problems = compare(mission, derivative)
    for problem in problems:
        print(f"{derivative}: {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {derivative} against {mission}")
    failed |= bool(problems)
sys.exit(1 if failed else 0)
