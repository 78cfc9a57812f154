#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_counts.py : cell kinds, area, Vt mix and scan chains
# ---------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("core_clk", "desc_clk", "reg_clk", "scan_clk")
SHIFT_CLOCK = "scan_clk"

KINDS = (
    ("hold", "hold cells"),
    ("buffer", "buffers, inverters"),
    ("clock tree", "clock tree"),
    ("flop", "flops"),
    ("latch", "latches"),
    ("clock gate", "clock gates"),
    ("logic", "logic"),
    ("tie", "tie, physical"),
    ("macro", "macros"),
)

MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", re.M | re.S)
PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
PORT = re.compile(r"^(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Library
# ---------------------------------------------------------------------------

class Master:
    def __init__(self, name, body):
        self.name = name
        size = SIZE.search(body)
        self.area = float(size.group(1)) * float(size.group(2)) if size else None
        self.block = re.search(r"^\s*CLASS\s+BLOCK", body, re.M) is not None
        self.pins = {}
        for pin, pin_body in PIN.findall(body):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            self.pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")

    def pin(self, name):
        # bus pins are listed bit by bit
        found = self.pins.get(name) or self.pins.get(f"{name}[0]")
        if not found:
            raise InputError(f"pin {name} of {self.name} is not in the LEF")
        return found


def read_lefs(paths):
    masters = {}
    for path in paths:
        for name, body in MACRO.findall(open(path).read()):
            masters[name] = Master(name, body)
    return masters


def base_kind(master):
    if master.block or master.name.startswith("fakeram"):
        return "macro"
    if re.match(r"HB\d", master.name):
        return "hold"
    if re.match(r"(S?DFF|SDF|DFFASR|ASYNC_DFF)", master.name):
        return "flop"
    if re.match(r"D[HL]Lx", master.name):
        return "latch"
    if master.name.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|INV|CKINV)", master.name):
        return "buffer"
    if master.name.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
        return "tie"
    return "logic"


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def plain(name):
    return name.strip().lstrip("\\").strip()


def signals(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = plain(part)
        if part and "'" not in part:
            names.append(part)
    return names


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = {}
        self.instances = {}
        self.alias = {}
        if len(re.findall(r"^\s*module\b", text, re.M)) > 1:
            raise ValueError(f"{path}: more than one module, the netlist must be flat")

        for statement in text.split(";"):
            statement = re.sub(r"^\s*(endmodule\b)?\s*", "", statement).strip()
            if not statement or statement.startswith(("module", "wire", "reg ", "supply")):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, names = port.groups()
                for name in (plain(n) for n in names.split(",")):
                    if high is None:
                        self.ports[name] = direction
                        continue
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for a, b in zip(signals(left), signals(right)):
                    self.join(a, b)
                continue
            instance = INSTANCE.match(statement)
            if instance:
                master, name, body = instance.groups()
                pins = {pin: signals(expression) for pin, expression in CONNECTION.findall(body + " ")}
                self.instances[plain(name)] = (master, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.master = {}
        self.kind = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_of = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            self.port_of[net].append(port)
            if direction == "input":
                self.driver[net] = None

        missing = sorted({m for m, _ in netlist.instances.values() if m not in masters})
        if missing:
            raise InputError(f"no LEF macro for {', '.join(missing[:5])}")
        for name, (master_name, pins) in netlist.instances.items():
            master = masters[master_name]
            self.master[name] = master
            self.kind[name] = base_kind(master)
            for pin, nets in pins.items():
                direction, _ = master.pin(pin)
                for net in (netlist.find(n) for n in nets):
                    if direction == "OUTPUT":
                        self.outputs[name].append((pin, net))
                        self.driver[net] = name
                    else:
                        self.inputs[name].append((pin, net))
                        self.loads[net].append((name, pin))

    def output_net(self, name, pin=None):
        for out_pin, net in self.outputs[name]:
            if pin is None or out_pin == pin:
                return net
        return None


def gate_region(name):
    found = re.fullmatch(r"u_gate_(\w+)\.u_icg", name)
    if found:
        return found.group(1)
    found = re.fullmatch(r"g_lane\[(\d+)\]\.u_gate\.u_icg", name)
    if found:
        return f"lane{found.group(1)}"
    return re.sub(r"\.u_icg$", "", name)


# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

def trace_clocks(design):
    sinks = defaultdict(set)
    sink_nets = set()
    clock_inputs = defaultdict(set)
    seen = set()
    stack = []
    for port in CLOCK_PORTS:
        if port in design.netlist.ports:
            region = "ungated" if port == "core_clk" else port
            stack.append((design.netlist.find(port), port, region))

    # Forward from the clock ports through every cell but registers and macros
    while stack:
        net, port, region = stack.pop()
        if (net, port, region) in seen:
            continue
        seen.add((net, port, region))
        for name, pin in design.loads[net]:
            kind = design.kind[name]
            _, use = design.master[name].pin(pin)
            if kind == "macro" or use == "CLOCK":
                sinks[name].add((port, region))
                sink_nets.add(net)
                if kind == "clock gate":
                    clock_inputs[name].add(net)
                    stack.append((design.output_net(name), port, gate_region(name)))
                continue
            if kind in ("flop", "latch", "clock gate"):
                continue
            clock_inputs[name].add(net)
            for _, out in design.outputs[name]:
                stack.append((out, port, region))

    # Back from the clock pins, so that a cell that only takes a clock as data
    # stays in its own kind
    tree = set()
    stack = list(sink_nets)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = design.driver.get(net)
        if driver in clock_inputs and driver not in tree:
            tree.add(driver)
            stack.extend(clock_inputs[driver])
    return tree, sinks


def flop_region(entries):
    functional = sorted({region for port, region in entries if port != SHIFT_CLOCK})
    if functional:
        return "+".join(functional)
    if entries:
        return SHIFT_CLOCK
    return "unclocked"


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

def next_stops(design, net):
    stops = []
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in design.port_of.get(net, []):
            if port.startswith("scan_out") and design.netlist.ports[port] == "output":
                stops.append(port)
        for name, pin in design.loads[net]:
            if design.kind[name] == "flop" and pin == "SI":
                stops.append(name)
            elif re.match(r"(BUF|INV|CKINV|HB\d)", design.master[name].name):
                stack.extend(out for _, out in design.outputs[name])
    return stops


def bit_index(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else 0


def trace_chains(design):
    chains = []
    faults = []
    on_chain = {}
    scan_ins = sorted((p for p, d in design.netlist.ports.items() if p.startswith("scan_in") and d == "input"),
                      key=bit_index)
    if not scan_ins:
        faults.append("no scan_in port")
    for number, port in enumerate(scan_ins):
        flops = []
        end = None
        net = design.netlist.find(port)
        while True:
            stops = next_stops(design, net)
            after = flops[-1] if flops else port
            if not stops:
                faults.append(f"chain {number} ({port}) ends after {after} without a scan_out")
                break
            if len(stops) > 1:
                faults.append(f"chain {number} ({port}) forks after {after} into {', '.join(stops[:4])}")
                break
            stop = stops[0]
            if stop in design.netlist.ports:
                end = stop
                break
            if stop in on_chain:
                faults.append(f"chain {number} ({port}) reaches {stop} of chain {on_chain[stop]} again")
                break
            on_chain[stop] = number
            flops.append(stop)
            net = design.output_net(stop)
        chains.append((number, port, end, flops))

    orphans = [name for name, kind in design.kind.items() if kind == "flop" and name not in on_chain]
    if orphans:
        faults.append(f"flops on no chain: {len(orphans)}, first {', '.join(orphans[:5])}")
    return chains, faults


def region_order(region):
    fixed = {"ungated": 1, "desc_clk": 2, "reg_clk": 3, SHIFT_CLOCK: 4, "unclocked": 5}
    return (fixed.get(region, 0), re.sub(r"\d+", lambda m: m.group(0).zfill(4), region))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def read_power(path, design):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
    missing = [name for name in design.kind if name not in power]
    if missing:
        raise InputError(f"instances without power: {len(missing)}, first {', '.join(missing[:5])}")
    outside = [name for name in power if name not in design.kind]
    return power, len(outside), sum(power[name] for name in outside)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("limit", nargs="?", type=float, help="SLVT share limit in percent")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", action="store_true", help="trace and check the scan chains")
    parser.add_argument("--power", help="power per instance, tab separated, in W")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        design = Design(netlist, read_lefs(args.lef))
        tree, sinks = trace_clocks(design)
    except (InputError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not design.kind:
        print(f"FAIL {args.netlist}: no cells found")
        return 1

    # Kinds
    for name in tree:
        if design.kind[name] != "clock gate":
            design.kind[name] = "clock tree"
    cells = Counter(design.kind.values())
    area = Counter()
    for name, kind in design.kind.items():
        if design.master[name].area is None:
            print(f"FAIL no SIZE for {design.master[name].name} in the LEF")
            return 1
        area[kind] += design.master[name].area
    if args.power:
        try:
            power, outside, outside_mw = read_power(args.power, design)
        except (InputError, KeyError, ValueError) as error:
            print(f"FAIL power file {args.power}: {error}")
            return 1
        watts = Counter()
        for name, kind in design.kind.items():
            watts[kind] += power[name]

    header = f"{'kind':<20}{'cells':>9}{'area (um2)':>13}"
    print(header + (f"{'power (mW)':>13}" if args.power else ""))
    standard = [kind for kind, _ in KINDS if kind != "macro"]
    for kind, label in KINDS + (("standard", "standard cells"),):
        count = sum(cells[k] for k in standard) if kind == "standard" else cells[kind]
        um2 = sum(area[k] for k in standard) if kind == "standard" else area[kind]
        line = f"{label:<20}{count:>9}{um2:>13.1f}"
        if args.power:
            mw = sum(watts[k] for k in standard) if kind == "standard" else watts[kind]
            line += f"{mw:>13.3f}"
        print(line)
    if args.power and outside:
        print(f"power file instances not in the netlist: {outside}, {outside_mw:.3f} mW")

    # Threshold mix
    vt = Counter()
    for name, kind in design.kind.items():
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", design.master[name].name)
        if found and kind != "macro":
            vt[found.group(1)] += 1
    total = sum(vt.values())
    status = 0
    for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * vt[name] / total if total else 0.0
        print(f"{label + ' share':<20}{share:>8.1f}%")
    # the specification allows SLVT on at most 25% of the cells
    slvt = 100.0 * vt["SL"] / total if total else 0.0
    if args.limit is not None and slvt > args.limit:
        print(f"MISS SLVT share {slvt:.1f}% over {args.limit:.0f}%")
        status = 1

    if not args.chains:
        return status

    # Scan chains
    chains, faults = trace_chains(design)
    regions = {}
    for name, kind in design.kind.items():
        if kind == "flop":
            regions[name] = flop_region(sinks.get(name, set()))
            if regions[name] == "unclocked":
                faults.append(f"flop {name} has no clock from {', '.join(CLOCK_PORTS)}")
    names = sorted({regions[f] for _, _, _, flops in chains for f in flops}, key=region_order)

    print()
    width = max([len(f) for _, _, _, flops in chains for f in flops] + [10])
    print(f"{'chain':<7}{'flops':>7}  {'scan_out':<14}{'first flop':<{width + 2}}last flop")
    for number, _, end, flops in chains:
        first, last = (flops[0], flops[-1]) if flops else ("-", "-")
        print(f"{number:<7}{len(flops):>7}  {end or '-':<14}{first:<{width + 2}}{last}")

    print()
    columns = [max(len(r), 5) + 2 for r in names]
    print(f"{'chain':<7}" + "".join(f"{r:>{c}}" for r, c in zip(names, columns)) + f"{'crossings':>11}")
    totals = Counter()
    all_crossings = 0
    for number, _, _, flops in chains:
        counts = Counter(regions[f] for f in flops)
        crossings = sum(1 for a, b in zip(flops, flops[1:]) if regions[a] != regions[b])
        totals.update(counts)
        all_crossings += crossings
        print(f"{number:<7}" + "".join(f"{counts[r]:>{c}}" for r, c in zip(names, columns)) + f"{crossings:>11}")
    print(f"{'total':<7}" + "".join(f"{totals[r]:>{c}}" for r, c in zip(names, columns)) + f"{all_crossings:>11}")

    on_chains = sum(len(flops) for _, _, _, flops in chains)
    print(f"\nchains {len(chains)}, flops on chains {on_chains} of {cells['flop']}, crossings {all_crossings}")
    for fault in faults:
        print(f"MISS {fault}")
    return 1 if faults else status


if __name__ == "__main__":
    sys.exit(main())
