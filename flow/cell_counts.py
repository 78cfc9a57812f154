#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_counts.py : cell counts and threshold mix of a netlist
# ---------------------------------------------------------------------------
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(master):
    if master.startswith("fakeram"):
        return "macro"
    if re.match(r"(S?DFF|SDF|DFFASR|ASYNC_DFF)", master):
        return "flop"
    if re.match(r"D[HL]Lx", master):
        return "latch"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    if master.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
        return "tie or physical"
    return "logic"


def main():
    # the specification allows SLVT on at most 25% of the cells
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else None
    text = open(sys.argv[1]).read()
    masters = Counter(m for m, _ in INSTANCE.findall(text) if m not in KEYWORDS)
    kinds = Counter()
    vt = Counter()
    for master, count in masters.items():
        kinds[kind(master)] += count
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if found:
            vt[found.group(1)] += count
    cells = sum(vt.values())
    if not cells:
        print(f"{sys.argv[1]}: no standard cells found")
        return 1
    print(f"{'kind':<16}{'cells':>9}")
    for name in ("logic", "flop", "buffer", "latch", "clock gate", "tie or physical", "macro"):
        print(f"{name:<16}{kinds[name]:>9}")
    print(f"{'standard cells':<16}{cells:>9}")
    for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * vt[name] / cells if cells else 0.0
        print(f"{label + ' share':<16}{share:>8.1f}%")
    slvt = 100.0 * vt["SL"] / cells
    if limit is not None and slvt > limit:
        print(f"MISS SLVT share {slvt:.1f}% over {limit:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
