#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_report.py : core_clk region table judged against the targets
# ---------------------------------------------------------------------------
import re
import sys

GATES = ["ingress", "lane0", "lane2", "lane1", "lane3", "inset", "packer"]
REGIONS = GATES + ["ungated", "domain"]
CORNERS = ["slow", "fast"]

LATENCY_LIMIT = 380.0   # ps, every core_clk flop at the slow corner
SKEW_LIMIT = 60.0       # ps, over the whole domain
GATED_SHARE = 0.85
ENABLE_REACH = 15.0     # um from enable register to gate

NUMBER = r"(-?\d+(?:\.\d+)?)"
PATTERNS = {
    "share": re.compile(rf"^share gated (\d+) of (\d+)$"),
    "latency": re.compile(rf"^latency (\w+) (\w+) sinks (\d+) min {NUMBER} max {NUMBER} mean {NUMBER} late {NUMBER}$"),
    "enable": re.compile(rf"^enable (\w+) distance {NUMBER}$"),
    "gating": re.compile(rf"^gating (\w+) (\w+) setup {NUMBER} hold {NUMBER}$"),
}


def parse(path):
    share = None
    latency, enable, gating = {}, {}, {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            for kind, pattern in PATTERNS.items():
                found = pattern.match(line)
                if found:
                    break
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            values = found.groups()
            if kind == "share":
                share = (int(values[0]), int(values[1]))
            elif kind == "latency":
                corner, region = values[0], values[1]
                latency[(corner, region)] = (int(values[2]), *map(float, values[3:]))
            elif kind == "enable":
                enable[values[0]] = float(values[1])
            else:
                gating[(values[0], values[1])] = (float(values[2]), float(values[3]))
    return share, latency, enable, gating


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_report.py CLOCK_FIGURES")
    try:
        share, latency, enable, gating = parse(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"FAIL clock report: {error}")
        return 1

    missing = []
    if share is None:
        missing.append("gated share")
    missing += [f"latency {c} {r}" for c in CORNERS for r in REGIONS if (c, r) not in latency]
    missing += [f"enable {g}" for g in GATES if g not in enable]
    missing += [f"gating {g} {c}" for g in GATES for c in CORNERS if (g, c) not in gating]
    if missing:
        print("FAIL clock report: missing " + ", ".join(missing))
        return 1

    misses = []
    print("Insertion delay of core_clk by region, in ps. Min, max, mean and skew are nominal, the mean")
    print("of early and late arrival, and the targets apply to them. Late is the latest late arrival")
    print("with the 5% late derate of the constraints.")
    print()
    print(f"{'region':<10} {'corner':<6} {'flops':>6} {'min':>8} {'max':>8} {'mean':>8} {'skew':>7} {'late':>8}")
    for region in REGIONS:
        for corner in CORNERS:
            count, low, high, mean, late = latency[(corner, region)]
            print(f"{region:<10} {corner:<6} {count:>6} {low:>8.1f} {high:>8.1f} {mean:>8.1f} {high - low:>7.1f} {late:>8.1f}")
            # A late arrival under the nominal one means a derate went missing
            if late < high:
                misses.append(f"late arrival {late:.1f} ps of {region} at {corner} under its nominal {high:.1f}")
    for corner in CORNERS:
        count, low, high, mean, late = latency[(corner, "domain")]
        if high - low > SKEW_LIMIT:
            misses.append(f"skew {high - low:.1f} ps at {corner} over {SKEW_LIMIT:.0f}")
    high = latency[("slow", "domain")][2]
    if high > LATENCY_LIMIT:
        misses.append(f"insertion delay {high:.1f} ps at slow over {LATENCY_LIMIT:.0f}")

    gated, total = share
    fraction = gated / total if total else 0.0
    print()
    print(f"Flops behind a regional gate: {gated} of {total} ({100 * fraction:.1f}%, target {100 * GATED_SHARE:.0f}%).")
    if fraction < GATED_SHARE:
        misses.append(f"gated share {100 * fraction:.1f}% under {100 * GATED_SHARE:.0f}%")

    print()
    print("Enable register of each gate, distance in um and gating-check slack in ps.")
    print()
    print(f"{'gate':<8} {'distance':>9} {'setup slow':>11} {'hold slow':>10} {'setup fast':>11} {'hold fast':>10}")
    for gate in GATES:
        slacks = [value for corner in CORNERS for value in gating[(gate, corner)]]
        print(f"{gate:<8} {enable[gate]:>9.2f} " + " ".join(f"{value:>10.1f}" for value in slacks))
        if enable[gate] > ENABLE_REACH:
            misses.append(f"enable of {gate} {enable[gate]:.1f} um from its gate")
        for corner in CORNERS:
            setup, hold = gating[(gate, corner)]
            if setup < 0 or hold < 0:
                misses.append(f"gating check of {gate} at {corner}: setup {setup:.1f}, hold {hold:.1f} ps")

    print()
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print("FAIL clock report")
        return 1
    print("PASS clock report")
    return 0


if __name__ == "__main__":
    sys.exit(main())
