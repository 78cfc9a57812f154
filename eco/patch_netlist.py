#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch_netlist.py : apply an ECO cell patch to a Verilog netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return "\\" + name if re.search(r"[^\w]", name) else name


def read_patch(path):
    cells, moves, scans = [], [], []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        kind = text[0]
        if kind == "cell" and len(text) >= 4:
            pins = dict(item.split("=", 1) for item in text[3:])
            cells.append((text[1], text[2], pins))
        elif kind == "pin" and len(text) == 3:
            instance, pin = text[1].rsplit("/", 1)
            moves.append((instance, pin, text[2]))
        elif kind == "scan" and len(text) == 4 and text[2] == "after":
            scans.append((text[1], text[3]))
        else:
            raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    return cells, moves, scans


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(2), match.group(3), match.group(4)
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[plain(name)] = [master, pins]

    def loads(self, net):
        found = []
        for name, (master, pins) in self.cells.items():
            for pin, other in pins.items():
                if other == net and pin not in OUTPUTS:
                    found.append((name, pin))
        return found

    def next_in_chain(self, name):
        """Pin that takes the flop's output towards the next scan input, through buffers."""
        def search(net, depth):
            for load, pin in self.loads(net):
                if pin == "SI":
                    return load, pin
            if depth < 8:
                for load, pin in self.loads(net):
                    if pin == "A" and re.match(r"(BUF|HB|INV)", self.cells[load][0]):
                        if search(self.cells[load][1]["Y"], depth + 1):
                            return load, pin
            return None
        found = search(self.cells[name][1]["QN"], 0)
        if not found:
            raise SystemExit(f"{name}: no scan successor found")
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--new-prefix", required=True)
    args = parser.parse_args()
    netlist = Netlist(open(args.netlist).read())
    cells, moves, scans = read_patch(args.patch)

    # pins of base cells moved to new nets
    changed = set()
    for instance, pin, net in moves:
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            raise SystemExit(f"missing base pin {instance}/{pin}")
        netlist.cells[instance][1][pin] = net
        changed.add(instance)

    # new cells
    for name, master, pins in cells:
        if name in netlist.cells:
            raise SystemExit(f"cell {name} exists in the base netlist")
        netlist.cells[name] = [master, dict(pins)]

    # scan stitching after a base flop
    for new, base in scans:
        if new not in netlist.cells or base not in netlist.cells:
            raise SystemExit(f"scan: missing {new} or {base}")
        successor, pin = netlist.next_in_chain(base)
        netlist.cells[new][1]["SI"] = netlist.cells[base][1]["QN"]
        netlist.cells[successor][1][pin] = netlist.cells[new][1]["QN"]
        changed.add(successor)

    # write the netlist again with the same cell order, new cells last
    known = set()
    for name, master, pins in cells:
        known.update(pins.values())
    declared = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", netlist.text, re.M))
    declared |= set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", netlist.text, re.M))
    new_nets = sorted(net for net in known if net.split("[")[0] not in declared)
    for net in known:
        if net.startswith(args.new_prefix) != (net in new_nets):
            raise SystemExit(f"net {net}: a new net must be named {args.new_prefix}*, and a base net must exist")
    body = []
    position = 0
    for match in INSTANCE.finditer(netlist.text):
        master, name = match.group(2), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        if plain(name) not in changed:
            continue
        body.append(netlist.text[position:match.start()])
        pins = netlist.cells[plain(name)][1]
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        body.append(f"{match.group(1)}{master} {name} ({connections});")
        position = match.end()
    tail = netlist.text[position:]
    end = tail.rindex("endmodule")
    added = []
    for name, master, pins in cells:
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in netlist.cells[name][1].items())
        added.append(f" {master} {escaped(name)} ({connections});\n")
    text = "".join(body) + tail[:end] + "".join(added) + tail[end:]

    # new nets are declared after the last wire ahead of the first cell
    first_cell = next(m.start() for m in INSTANCE.finditer(text) if m.group(2) not in ("module", "input", "output", "wire"))
    last_wire = text.rindex("\n", 0, first_cell)
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    text = text[:last_wire + 1] + declarations + text[last_wire + 1:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"patched: {len(cells)} cells added, {len(moves)} pins moved, {len(scans)} flops stitched, "
          f"{len(new_nets)} nets added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
