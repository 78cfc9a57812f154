#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# extraction_gap.py : core_clk arrival gap between two extractions by region
# ---------------------------------------------------------------------------
import re
import sys

GATED = ["ingress", "lane0", "lane1", "lane2", "lane3", "inset", "packer"]
REGIONS = GATED + ["ungated"]
MACROS = ["line_macros", "inset_macros"]

NUMBER = r"(-?\d+(?:\.\d+)?)"
HEADER = re.compile(r"^parasitics (\S+)$")
ARRIVAL = re.compile(rf"^({'|'.join(REGIONS + MACROS)})\s+{NUMBER}\s+{NUMBER}\s+(\S+)$")


def parse(path):
    source = None
    pins = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            header = HEADER.match(line)
            if header and source is None:
                source = header.group(1)
                continue
            found = ARRIVAL.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            region, early, late, pin = found.groups()
            if pin in pins:
                raise ValueError(f"{path}:{number}: {pin} given twice")
            pins[pin] = (region, float(early), float(late))
    if source is None:
        raise ValueError(f"{path}: no parasitics line")
    return source, pins


def compare(flow, signoff):
    only_flow = sorted(set(flow) - set(signoff))
    only_signoff = sorted(set(signoff) - set(flow))
    if only_flow or only_signoff:
        example = (only_flow + only_signoff)[0]
        raise ValueError(f"{len(only_flow)} pins only in the flow's file, {len(only_signoff)} only in "
                         f"sign-off's (first {example})")

    # Per pin: nominal, early and late difference, sign-off minus flow
    deltas = {region: [] for region in REGIONS + MACROS}
    for pin, (region, early, late) in flow.items():
        other_region, other_early, other_late = signoff[pin]
        if other_region != region:
            raise ValueError(f"{pin} is {region} in the flow's file and {other_region} in sign-off's")
        nominal = (other_early + other_late - early - late) / 2
        deltas[region].append((nominal, other_early - early, other_late - late, pin,
                               (early + late) / 2, (other_early + other_late) / 2))
    empty = [region for region in REGIONS if not deltas[region]]
    if empty:
        raise ValueError("no flops in region " + ", ".join(empty))
    return deltas


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: extraction_gap.py FLOW_ARRIVALS SIGNOFF_ARRIVALS")
    try:
        flow_source, flow = parse(sys.argv[1])
        signoff_source, signoff = parse(sys.argv[2])
        deltas = compare(flow, signoff)
    except (OSError, ValueError) as error:
        print(f"FAIL extraction gap: {error}")
        return 1

    print(f"flow:     {flow_source}")
    print(f"sign-off: {signoff_source}")
    print()

    # Arrival table
    print("Rising core_clk arrival at the flop clock pins at FF, in ps. Arrivals are nominal, the")
    print("mean of early and late, and the difference is sign-off's minus the flow's.")
    print()
    print(f"{'region':<12} {'pins':>6} {'flow':>8} {'sign-off':>9} {'min':>7} {'mean':>7} {'max':>7}")
    for region in REGIONS + [group for group in MACROS if deltas[group]]:
        rows = deltas[region]
        nominal = [row[0] for row in rows]
        print(f"{region:<12} {len(rows):>6} {sum(row[4] for row in rows) / len(rows):>8.1f} "
              f"{sum(row[5] for row in rows) / len(rows):>9.1f} {min(nominal):>7.2f} "
              f"{sum(nominal) / len(nominal):>7.2f} {max(nominal):>7.2f}")
    print()

    # Hold allowance
    # A hold path into R loses the latest capture shift in R less the earliest launch
    # shift among the ungated flops and those of R, late arrival at capture and early at
    # launch as the hold check takes them. The lanes also feed the packer, so the
    # earliest launch shift over every flop is given below the table.
    print("Hold allowance by region, in ps: the largest late difference in the region less the")
    print("smallest early difference among the ungated flops and the region's own.")
    print()
    print(f"{'region':<8} {'capture':>8} {'launch':>8} {'allowance':>10}  capture pin")
    worst = None
    ungated_launch = min(row[1] for row in deltas["ungated"])
    for region in GATED + ["ungated"]:
        capture = max(deltas[region], key=lambda row: row[2])
        launch = min([ungated_launch] + [row[1] for row in deltas[region]])
        allowance = capture[2] - launch
        print(f"{region:<8} {capture[2]:>8.2f} {launch:>8.2f} {allowance:>10.2f}  {capture[3]}")
        if worst is None or allowance > worst[1]:
            worst = (region, allowance)
    earliest = min((row for rows in deltas.values() for row in rows), key=lambda row: row[1])
    print()
    print(f"Smallest early difference over every flop: {earliest[1]:.2f} ps at {earliest[3]}")
    print()

    # Macros are written from the ingress region and addressed from several, so a hold
    # path into one loses its latest capture shift less the earliest launch shift of any
    # flop
    groups = [group for group in MACROS if deltas[group]]
    if groups:
        flops = [row for region in REGIONS for row in deltas[region]]
        launch = min(row[1] for row in flops)
        print("Hold allowance at the macros, in ps: the largest late difference at their clock pins less")
        print("the smallest early difference of any flop.")
        print()
        print(f"{'macros':<12} {'capture':>8} {'launch':>8} {'allowance':>10}  capture pin")
        for group in groups:
            capture = max(deltas[group], key=lambda row: row[2])
            print(f"{group:<12} {capture[2]:>8.2f} {launch:>8.2f} {capture[2] - launch:>10.2f}  {capture[3]}")
        print()
    print(f"PASS extraction gap: worst hold allowance {worst[1]:.2f} ps, behind the {worst[0]} gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
