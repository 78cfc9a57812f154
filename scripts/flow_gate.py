#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flow_gate.py : routed-flow figures against signoff/pending
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

TIMING = re.compile(r"^timing\s+(\S+)\s+setup_wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold_wns\s+(-?[\d.]+)\s*$")
DRC = re.compile(r"^drc\s+(\d+)\s*$")

# Scenes of the finished database, with the mode and corner that sign-off names them by
SCENES = {
    "slow":          ("func", "SS"),
    "typical":       ("func", "TT"),
    "fast":          ("func", "FF"),
    "shift_slow":    ("shift", "SS"),
    "shift_typical": ("shift", "TT"),
    "shift_fast":    ("shift", "FF"),
}


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def pending_rows(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, check, item = (line.split()[0].split(":", 2) + ["", ""])[:3]
        rows.append((name, check, item or "*"))
    return rows


def listed(rows, name, check, item):
    return any(matches(row_name, name) and row_check == check and matches(row_item, item)
               for row_name, row_check, row_item in rows)


def fail(reason):
    print(f"FLOW GATE FAIL: {reason}")
    sys.exit(1)


def report_lines(path, pattern):
    if not os.path.exists(path):
        fail(f"missing report: {path}")
    found = [pattern.match(line) for line in open(path)]
    found = [match for match in found if match]
    if not found:
        fail(f"{path}: no line of the expected form")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--name", required=True, help="sign-off configuration of the grade that the flow times")
    args = parser.parse_args()
    rows = pending_rows(args.pending)
    misses = []

    # router violations after the last detailed route
    drc_report = os.path.join(args.reports, "eco.txt")
    if not os.path.exists(drc_report):
        drc_report = os.path.join(args.reports, "route.txt")
    drc = int(report_lines(drc_report, DRC)[-1].group(1))
    print(f"router violations {drc}")
    # The count does not say which rules, so only a row that covers every rule excuses it
    if drc and not listed(rows, args.name, "routing", "rules/*/*"):
        misses.append(f"{drc} router violations")

    # extracted slack of the finished database
    final = os.path.join(args.reports, "final.txt")
    if not os.path.exists(final):
        fail(f"missing report: {final}")
    scenes = {}
    for line in open(final):
        if not line.startswith("timing"):
            continue
        match = TIMING.match(line)
        if not match:
            fail(f"{final}: unread line: {line.rstrip()}")
        scene = match.group(1)
        if scene not in SCENES:
            fail(f"{final}: unknown scene {scene}")
        if scene in scenes:
            fail(f"{final}: scene {scene} given twice")
        scenes[scene] = match
    absent = [scene for scene in SCENES if scene not in scenes]
    if absent:
        fail(f"{final}: no timing line for {', '.join(absent)}")

    for scene, (mode, corner) in SCENES.items():
        setup, hold = float(scenes[scene].group(2)), float(scenes[scene].group(4))
        print(f"{mode:5} {corner}: setup {setup:8.1f} ps, hold {hold:8.1f} ps")
        for kind, slack in (("setup", setup), ("hold", hold)):
            item = f"{kind}/{mode}/{corner}"
            if slack < 0 and not listed(rows, args.name, "slack", item):
                misses.append(f"{kind} {slack:.1f} ps in {mode} at {corner} ({args.name}:slack:{item})")

    if misses:
        print("FLOW GATE FAIL: " + "; ".join(misses))
        return 1
    print("FLOW GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
