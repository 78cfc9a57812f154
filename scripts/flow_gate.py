#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flow_gate.py : routed-flow figures against signoff/pending
# ---------------------------------------------------------------------------
import argparse
import os
import re
import sys

TIMING = re.compile(r"^timing\s+(\w+)\s+setup_wns\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold_wns\s+(-?[\d.]+)\s*$")
DRC = re.compile(r"^drc\s+(\d+)\s*$")


def pending_keys(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def last_match(path, pattern):
    if not os.path.exists(path):
        raise SystemExit(f"missing report: {path}")
    found = [pattern.match(line) for line in open(path)]
    found = [m for m in found if m]
    if not found:
        raise SystemExit(f"{path}: no line of the expected form")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    listed = pending_keys(args.pending)
    misses = []

    # router violations after the last detailed route
    drc_report = os.path.join(args.reports, "eco.txt")
    if not os.path.exists(drc_report):
        drc_report = os.path.join(args.reports, "route.txt")
    drc = int(last_match(drc_report, DRC)[-1].group(1))
    print(f"router violations {drc}")
    if drc and "foyer_ftu:drc" not in listed:
        misses.append(f"{drc} router violations")

    # extracted slack of the finished database
    corners = {m.group(1): m for m in last_match(os.path.join(args.reports, "final.txt"), TIMING)}
    for corner in ("slow", "fast"):
        if corner not in corners:
            raise SystemExit(f"final.txt: no timing line for the {corner} corner")
        setup, hold = float(corners[corner].group(2)), float(corners[corner].group(4))
        print(f"{corner}: setup {setup:.1f} ps, hold {hold:.1f} ps")
        if setup < 0 and "foyer_ftu:slack" not in listed and f"foyer_ftu:slack:setup/func/{corner}" not in listed:
            misses.append(f"setup {setup:.1f} ps at {corner}")
        if hold < 0 and "foyer_ftu:slack" not in listed and f"foyer_ftu:slack:hold/func/{corner}" not in listed:
            misses.append(f"hold {hold:.1f} ps at {corner}")

    if misses:
        print("FLOW GATE FAIL: " + "; ".join(misses))
        return 1
    print("FLOW GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
