#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

SETTING = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.M | re.S)
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)")
ROUTED_LAYER = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+)")

DEF_ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
EDGES = (
    ("west", r"ing_", "pin_layers_west_east"),
    ("east", r"egr_", "pin_layers_west_east"),
    ("north", r"(desc|reg)_", "pin_layers_north"),
    ("south", r"(core_|scan_)", "pin_layers_south"),
)
EDGE_COUNTS = {"west": 259, "east": 133}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures += 1


def settings(paths):
    found = {}
    for path in paths:
        for name, value in SETTING.findall(open(path).read()):
            found[name] = value.strip("{}").split() if value.startswith("{") else value
    return found


def cell_sizes(platform, macro_lef):
    sizes = {}
    paths = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + [f"{platform}/{macro_lef}"]
    for path in paths:
        for name, body in MACRO.findall(open(path).read()):
            size = SIZE.search(body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        raise ValueError(f"the DEF has no {name} section")
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    for name, master, rest in COMPONENT.findall(section(text, "COMPONENTS")):
        placed = PLACEMENT.search(rest)
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if placed is None:
            components.append({"name": name, "master": master, "placed": False})
            continue
        orient = placed.group(4)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(placed.group(2)) / units, float(placed.group(3)) / units
        components.append({"name": name, "master": master, "placed": True, "orient": orient,
                           "box": (x, y, x + width, y + height)})
    pins = []
    for name, net, rest in PIN.findall(section(text, "PINS")):
        layer = PIN_LAYER.search(rest)
        placed = PLACEMENT.search(rest)
        pins.append({"name": name.replace("\\", ""), "layer": layer.group(1) if layer else None,
                     "layers": set(PIN_LAYER.findall(rest)),
                     "supply": re.search(r"\+\s+USE\s+(POWER|GROUND)", rest) is not None,
                     "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None})
    special = set(ROUTED_LAYER.findall(section(text, "SPECIALNETS"))) if "SPECIALNETS" in text else set()
    routed = set(ROUTED_LAYER.findall(section(text, "NETS")))
    nets = section(text, "NETS")
    return die, components, pins, special, routed, nets


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


# Index along the tier from the site map: the buffer's base plus each generate index
# times its weight
def macro_slot(conf, name):
    plain = name.replace("\\", "")
    eye = re.search(r"g_eye\D*(\d+)", plain)
    for buffer, key in (("u_line_buffer", "line_buffer_index"), ("u_inset_buffer", "inset_index")):
        if buffer not in plain or not eye:
            continue
        base, *levels = conf[key]
        index = int(base)
        for level, weight in zip(levels[::2], levels[1::2]):
            found = re.search(rf"{level}\[(\d+)\]", plain)
            if not found:
                return None
            index += int(weight) * int(found.group(1))
        return int(eye.group(1)), index
    return None


def check_outline(report, conf, die, components):
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(conf["aspect_ratio"])
    report.check("outline", abs(width / height - aspect) <= 0.01 * aspect,
                 f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f} (target {aspect:g})")
    cells = sum(area(c) for c in components if c["placed"])
    limit = float(conf["utilization"]) + float(conf["utilization_room"])
    share = cells / (width * height)
    report.check("utilization", share <= limit,
                 f"{100 * share:.1f}% of the core with taps and macros (planned {100 * float(conf['utilization']):.0f}%,"
                 f" at most {100 * limit:.0f}% before the clock tree)")
    unplaced = [c["name"] for c in components if not c["placed"]]
    report.check("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""))


def area(component):
    x1, y1, x2, y2 = component["box"]
    return (x2 - x1) * (y2 - y1)


def check_macros(report, conf, die, macros):
    count = int(conf["macro_count"])
    report.check("macro count", len(macros) == count, f"{len(macros)} {conf['macro_master']} instances (expected {count})")
    row = float(conf["row_height"])
    site_macros = int(conf["site_macros"])
    orientations = {0: [DEF_ORIENTATION[name] for name in conf["macro_orientations"]]}
    orientations[1] = [DEF_ORIENTATION[name] for name in conf.get("south_orientations", conf["macro_orientations"])]
    wrong = []
    tiers = {0: [], 1: []}
    for macro in macros:
        slot = macro_slot(conf, macro["name"])
        if slot is None:
            wrong.append(f"{macro['name']} has an unknown name")
            continue
        eye, index = slot
        x1, y1, x2, y2 = macro["box"]
        if eye == 0 and die[3] - y2 >= row:
            wrong.append(f"{macro['name']} is not flush with the north edge")
        if eye == 1 and y1 - die[1] >= row:
            wrong.append(f"{macro['name']} is not flush with the south edge")
        if y2 - y1 < x2 - x1:
            wrong.append(f"{macro['name']} is not upright")
        expected = orientations[eye][index] if index < len(orientations[eye]) else "?"
        if macro["orient"] != expected:
            wrong.append(f"{macro['name']} is {macro['orient']}, expected {expected}")
        tiers.setdefault(eye, []).append((x1, index, macro))
    for eye, entries in tiers.items():
        order = [index for _, index, _ in sorted(entries, key=lambda e: e[0])]
        if order != sorted(order):
            wrong.append(f"eye {eye} macros are out of order west to east: {order}")
        boxes = {index: macro["box"] for _, index, macro in entries}
        for index in boxes:
            if index % site_macros and index - 1 in boxes:
                gap = boxes[index][0] - boxes[index - 1][2]
                if not float(conf["pair_gap"]) - 1e-6 <= gap < float(conf["pair_gap"]) + float(conf["site_width"]):
                    wrong.append(f"eye {eye} site {index // site_macros} stands {gap:.3f} um apart")
    layout = "paired back to back" if site_macros == 2 else f"{site_macros} a site"
    report.check("macro tiers", not wrong, "; ".join(wrong[:3]) or f"both tiers in order, {layout}")


def check_keepouts(report, conf, macros, cells):
    halo = float(conf["macro_halo"])
    zones = [(m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo) for m in macros]
    intruders = [c["name"] for c in cells for zone in zones if overlap(c["box"], zone) > 1e-6]
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo:g} um of a macro" + (f", first {intruders[0]}" if intruders else ""))


def check_density(report, conf, die, macros, cells):
    limit = float(conf["channel_density"]) / 100
    middle = (die[1] + die[3]) / 2
    north = [m["box"] for m in macros if m["box"][1] > middle]
    south = [m["box"] for m in macros if m["box"][1] < middle]
    halo = float(conf["macro_halo"])
    site_macros = int(conf["site_macros"])
    regions = []
    for name, boxes in (("north", north), ("south", south)):
        boxes = sorted(boxes)
        sites = [boxes[k:k + site_macros] for k in range(0, len(boxes), site_macros)]
        for index, (left, right) in enumerate(zip(sites[:-1], sites[1:])):
            left, right = left[-1], right[0]
            regions.append((f"{name} channel {index}-{index + 1}", (left[2] + halo, left[1], right[0] - halo, left[3])))
    if north and south:
        regions.append(("band", (min(b[0] for b in south), max(b[3] for b in south) + halo,
                                 max(b[2] for b in north), min(b[1] for b in north) - halo)))
    worst = (0.0, "")
    shares = []
    for name, region in regions:
        used = sum(overlap(c["box"], region) for c in cells)
        share = used / ((region[2] - region[0]) * (region[3] - region[1]))
        worst = max(worst, (share, name))
        shares.append((name, region, share))
    expected = 2 * (int(conf["macro_count"]) // 2 // site_macros - 1) + 1
    report.check("channel density", len(regions) == expected and worst[0] < limit,
                 f"{len(regions)} regions, densest {worst[1]} at {100 * worst[0]:.1f}% (limit {100 * limit:.0f}%)")
    return shares


def check_pins(report, conf, die, pins):
    wrong = []
    counts = {}
    middle = (die[0] + die[2]) / 2
    for pin in pins:
        edge = next((e for e in EDGES if re.match(e[1], pin["name"])), None)
        if edge is None:
            wrong.append(f"{pin['name']} belongs to no interface")
            continue
        side, _, layers = edge
        if pin["at"] is None:
            wrong.append(f"{pin['name']} is not placed")
            continue
        x, y = pin["at"]
        found = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                    key=lambda e: e[1])[0]
        if found != side:
            wrong.append(f"{pin['name']} is on the {found} edge")
        if pin["layer"] not in conf[layers]:
            wrong.append(f"{pin['name']} is on {pin['layer']}")
        if side == "north" and abs(x - middle) > float(conf["north_pin_span"]) / 2:
            wrong.append(f"{pin['name']} lies outside the middle of the north tier")
        counts[side] = counts.get(side, 0) + 1
    clock = next((p for p in pins if p["name"] == "core_clk"), None)
    if clock is None or clock["at"] is None or abs(clock["at"][0] - middle) > 1.0:
        wrong.append("core_clk is not at the middle of the south edge")
    for side, count in EDGE_COUNTS.items():
        if counts.get(side, 0) != count:
            wrong.append(f"{counts.get(side, 0)} pins on the {side} edge, expected {count}")
    summary = ", ".join(f"{side} {counts.get(side, 0)}" for side, _, _ in EDGES)
    report.check("pin sides", not wrong, "; ".join(wrong[:3]) or summary)


def check_layers(report, conf, pins, supplies, special, routed):
    signal = conf["signal_layers"]
    power = conf["power_layers"]
    wrong = []
    if set(signal) & set(power):
        wrong.append(f"layers {sorted(set(signal) & set(power))} are both signal and power")
    if conf["route_top"] != signal[-1] or conf["route_top"] in power:
        wrong.append(f"signal routing ends at {conf['route_top']}")
    above = sorted({p["layer"] for p in pins if p["layer"] not in signal})
    if above:
        wrong.append(f"pins on {above}")
    if not supplies or any(not p["layers"] & set(power) for p in supplies):
        wrong.append("a supply has no pin on the power layers")
    if routed - set(signal):
        wrong.append(f"signal wires on {sorted(routed - set(signal))}")
    if not set(power) <= special:
        wrong.append(f"no power straps on {sorted(set(power) - special)}")
    report.check("routing layers", not wrong,
                 "; ".join(wrong) or f"signals {signal[0]} to {signal[-1]}, power straps on {', '.join(sorted(special))}")


def check_scan(report, components):
    plain = [c["name"] for c in components if re.match(r"DFFHQN", c["master"])]
    scan = sum(1 for c in components if re.match(r"SDFH", c["master"]))
    report.check("scan flops", not plain and scan > 0,
                 f"{scan} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))


def check_chains(report, conf, nets, components):
    count = sum(int(n) for n in conf["scan_chains"][1::2])
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    ports, loads, pins_of = {}, {}, {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
        for owner, pin in connection.findall(body):
            owner = owner.replace("\\", "")
            if owner == "PIN":
                ports[pin] = net
            else:
                loads.setdefault(net, []).append((owner, pin))
                pins_of.setdefault(owner, {})[pin] = net
    scan = {c["name"].replace("\\", "") for c in components if c["master"].startswith("SDFH")}
    masters = {c["name"].replace("\\", ""): c["master"] for c in components}
    ends = {net: name for name, net in ports.items() if name.startswith("scan_out[")}

    # Follow scan data from net to net, through the buffers and inverters that repair put in
    def next_flop(net, depth=0):
        for owner, pin in loads.get(net, []):
            if pin == "SI" and owner in scan:
                return owner, None
            if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(owner, "")) and depth < 64:
                found = next_flop(pins_of[owner].get("Y"), depth + 1)
                if found[0] or found[1]:
                    return found
        return None, ends.get(net)

    def last_port(net, depth=0):
        if net in ends:
            return ends[net]
        for owner, pin in loads.get(net, []):
            if pin == "A" and re.match(r"(BUF|INV|HB)", masters.get(owner, "")) and depth < 64:
                found = last_port(pins_of[owner].get("Y"), depth + 1)
                if found:
                    return found
        return None

    wrong, seen, lengths = [], set(), []
    for index in range(count):
        net = ports.get(f"scan_in[{index}]")
        length, end = 0, None
        while net is not None:
            flop, _ = next_flop(net)
            if flop is None:
                end = last_port(net)
                break
            if flop in seen:
                wrong.append(f"chain {index} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = pins_of[flop].get("QN")
        if end != f"scan_out[{index}]":
            wrong.append(f"chain {index} ends at {end} after {length} flops")
        lengths.append(length)
    if seen != scan:
        wrong.append(f"{len(scan - seen)} scan flops are on no chain")
    if "scan_en" not in ports:
        wrong.append("scan_en drives nothing")
    report.check("scan chains", not wrong,
                 "; ".join(wrong[:3]) or f"{count} chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's settings and the configuration's, in that order")
    parser.add_argument("--densities", action="store_true", help="list the cell density of every channel")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                                                             os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    args = parser.parse_args()

    report = Report()
    try:
        conf = settings(args.settings)
        die, components, pins, special, routed, nets = read_def(args.definition,
                                                                cell_sizes(args.platform, conf["macro_lef"]))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL  {'inputs':<22} {error}")
        return 1
    placed = [c for c in components if c["placed"]]
    macros = [c for c in placed if c["master"] == conf["macro_master"]]
    cells = [c for c in placed if c["master"] != conf["macro_master"]]

    check_outline(report, conf, die, components)
    check_macros(report, conf, die, macros)
    check_keepouts(report, conf, macros, cells)
    shares = check_density(report, conf, die, macros, cells)
    supplies = [p for p in pins if p["supply"]]
    signals = [p for p in pins if not p["supply"]]
    check_pins(report, conf, die, signals)
    check_layers(report, conf, signals, supplies, special, routed)
    check_scan(report, components)
    check_chains(report, conf, nets, components)
    if args.densities:
        print()
        print(f"{'region':<20} {'x from':>8} {'x to':>8} {'y from':>8} {'y to':>8} {'density':>8}")
        for name, (x1, y1, x2, y2), share in shares:
            print(f"{name:<20} {x1:>8.1f} {x2:>8.1f} {y1:>8.1f} {y2:>8.1f} {100 * share:>7.1f}%")
        print()
    print(f"{'FLOORPLAN CHECK FAILED' if report.failures else 'FLOORPLAN CHECK PASSED'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
