#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_liberty.py : port timing models against the routed block
# ---------------------------------------------------------------------------
import argparse
import re
import sys

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

INTERFACES = [
    ("reset", re.compile(r"^\w+_rst_n$")),
    ("ingress", re.compile(r"^ing_")),
    ("egress", re.compile(r"^egr_")),
    ("descriptor", re.compile(r"^desc_")),
    ("register", re.compile(r"^reg_")),
    ("scan", re.compile(r"^scan_")),
]

CORNER_TAGS = {"slow": "ss", "typical": "tt", "fast": "ff"}

# Without driving cells every port switches in no time, and an output sees its own
# pin capacitance plus the load that the figures name.
SLEW_VARIABLES = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}
LOAD_VARIABLE = "total_output_net_capacitance"


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise ValueError(f"unreadable text at character {position}")
        position = found.end()
        word = found.group()
        if word[0].isspace() or word.startswith(("/*", "//", "\\")):
            continue
        yield word


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(stream) or stream[position] != word:
            seen = stream[position] if position < len(stream) else "end of file"
            raise ValueError(f"expected '{word}', found '{seen}' (token {position})")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while stream[position] != ")":
            if stream[position] != ",":
                values.append(unquote(stream[position]))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            if position >= len(stream):
                raise ValueError(f"group {group.kind} is not closed")
            word = stream[position]
            if word == "}":
                position += 1
                return
            position += 1
            if stream[position] == ":":
                position += 1
                group.attributes[word] = unquote(stream[position])
                position += 1
                if position < len(stream) and stream[position] == ";":
                    position += 1
                continue
            values = arguments()
            if stream[position] == "{":
                position += 1
                child = Group(word, values)
                body(child)
                group.groups.append(child)
            else:
                expect(";")
                group.attributes[word] = values

    top = Group("file", [])
    word = stream[position] if stream else "nothing"
    if word != "library":
        raise ValueError(f"expected a library group, found '{word}'")
    position += 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    if position != len(stream):
        raise ValueError("text after the library group")
    top.groups.append(library)
    return library


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    k = 0
    while k < len(axis) - 2 and point > axis[k + 1]:
        k += 1
    share = (point - axis[k]) / (axis[k + 1] - axis[k])
    return values[k] + share * (values[k + 1] - values[k])


class Model:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(open(path).read())
        self.name = library.args[0]
        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.args[0]] = template
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        for pin in cells[0].find("pin"):
            self.pins[pin.args[0]] = pin
        for bus in cells[0].find("bus"):
            for pin in bus.find("pin"):
                self.pins[pin.args[0]] = pin

    def table_value(self, table, load):
        template = self.templates.get(table.args[0]) if table.args and table.args[0] != "scalar" else None
        if "values" not in table.attributes:
            raise ValueError(f"{self.path}: table {table.kind} without values")
        rows = table.attributes["values"]
        axes = []
        for index in (1, 2):
            variable = template.attributes.get(f"variable_{index}") if template else None
            if variable is None:
                break
            key = f"index_{index}"
            axis = numbers(table.attributes.get(key) or template.attributes[key])
            if variable in SLEW_VARIABLES:
                point = 0.0
            elif variable == LOAD_VARIABLE:
                point = load
            else:
                raise ValueError(f"{self.path}: unknown table variable {variable}")
            axes.append((axis, point))
        if not axes:
            return numbers(rows)[0]
        if len(axes) == 1:
            return interpolate(axes[0][0], numbers(rows), axes[0][1])
        (axis_1, point_1), (axis_2, point_2) = axes
        grid = [numbers([row]) for row in rows]
        if len(grid) != len(axis_1) or any(len(row) != len(axis_2) for row in grid):
            raise ValueError(f"{self.path}: table {table.kind} does not match its axes")
        column = [interpolate(axis_2, row, point_2) for row in grid]
        return interpolate(axis_1, column, point_1)

    def arcs(self, port):
        """(clock, kind, edge) -> table group, and the pin's capacitance"""
        pin = self.pins.get(port)
        if pin is None:
            return None, 0.0
        found = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        found[(clock, check, edge)] = table
            elif kind == "rising_edge":
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        found[(clock, side, edge)] = table
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                found[(clock, kind, "any")] = None
        return found, float(pin.attributes.get("capacitance", 0.0))


# ---------------------------------------------------------------------------
# Figures of the block
# ---------------------------------------------------------------------------

INPUT_LINE = re.compile(r"^input (\S+) (\w+) (setup|hold) (rise|fall) (-?[\d.]+)$")
OUTPUT_LINE = re.compile(r"^output (\S+) (\w+) (late|early) (rise|fall) ([\d.]+) (-?[\d.]+)$")


def read_figures(path):
    corner = None
    figures = []
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if ended:
                raise ValueError(f"{path}:{number}: text after the end line")
            if line == "end":
                ended = True
                continue
            if line.startswith("corner "):
                corner = line.split()[1]
                continue
            found = INPUT_LINE.match(line)
            if found:
                port, clock, check, edge, value = found.groups()
                figures.append((port, clock, check, edge, 0.0, float(value)))
                continue
            found = OUTPUT_LINE.match(line)
            if found:
                port, clock, side, edge, load, value = found.groups()
                figures.append((port, clock, side, edge, float(load), float(value)))
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise ValueError(f"{path}: no end line, the figures are cut short")
    if corner not in CORNER_TAGS:
        raise ValueError(f"{path}: no corner line")
    return corner, figures


def interface(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return "other"


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare(model, corner, figures):
    """rows of (interface, port, arc, model, block, difference, within) and errors"""
    errors = []
    if not model.name.endswith("_" + CORNER_TAGS[corner]):
        errors.append(f"{model.path}: library {model.name} is not the {corner} corner's")
    rows = []
    seen = set()
    for port, clock, kind, edge, load, value in figures:
        arcs, capacitance = model.arcs(port)
        if arcs is None:
            errors.append(f"{port}: no such pin in {model.path}")
            continue
        key = (clock, kind, edge)
        label = f"{kind} {edge} {clock}" + (f" at {load:g} fF" if kind in ("late", "early") else "")
        if key not in arcs:
            errors.append(f"{port}: {label} has no arc in the model")
            continue
        seen.add((port, key))
        modeled = model.table_value(arcs[key], capacitance + load)
        difference = modeled - value
        within = abs(difference) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))
        rows.append((interface(port), port, label, modeled, value, difference, within))
    for port in sorted(model.pins):
        arcs, _ = model.arcs(port)
        for clock, kind, edge in sorted(arcs):
            if (port, (clock, kind, edge)) not in seen:
                errors.append(f"{port}: model arc {kind} {edge} {clock} has no figure of the block")
    return rows, errors


KINDS = [("setup", ("setup",)), ("hold", ("hold",)), ("clock to output", ("late", "early"))]


def summary(corner, rows):
    lines = [f"{corner}: worst difference of model less block, ps, with the arc count"]
    lines.append(f"  {'interface':<11}" + "".join(f" {name:>20}" for name, _ in KINDS) + "  worst arc")
    for name in [entry[0] for entry in INTERFACES] + ["other"]:
        group = [row for row in rows if row[0] == name]
        if not group:
            continue
        cells = []
        for _, labels in KINDS:
            kind = [row for row in group if row[2].split()[0] in labels]
            worst = max(kind, key=lambda row: abs(row[5])) if kind else None
            cells.append(f"{worst[5]:+8.2f} ({len(kind):4d})" if worst else "-")
        worst = max(group, key=lambda row: abs(row[5]))
        lines.append(f"  {name:<11}" + "".join(f" {cell:>20}" for cell in cells) + f"  {worst[1]} {worst[2]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold each port timing model to the block's own timing.")
    parser.add_argument("pairs", nargs="+", metavar="LIBERTY FIGURES",
                        help="a Liberty model and the figures of its corner, as many pairs as corners")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        parser.error("give a figures file for every Liberty model")

    failed = False
    for liberty, figures_path in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
        try:
            model = Model(liberty)
            corner, figures = read_figures(figures_path)
            rows, errors = compare(model, corner, figures)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"FAIL liberty check: {liberty}: {error}")
            failed = True
            continue
        if not rows:
            errors.append(f"{figures_path}: no figures")
        print("\n".join(summary(corner, rows)))
        misses = [row for row in rows if not row[6]]
        for row in misses[:20]:
            print(f"  MISS {row[1]} {row[2]}: model {row[3]:.2f} ps, block {row[4]:.2f} ps")
        for error in errors[:20]:
            print(f"  ERROR {error}")
        if misses or errors:
            print(f"  {len(misses)} arcs outside {TOLERANCE_PS:g} ps or {100 * TOLERANCE_SHARE:g}%, {len(errors)} errors")
            failed = True
    print("FAIL liberty check" if failed else "PASS liberty check")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
