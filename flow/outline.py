#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# outline.py : core outline from the synthesized cell area
# ---------------------------------------------------------------------------
import glob
import math
import os
import re
import sys

SETTING = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$", re.M)
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def settings(*paths):
    return {name: value for path in paths for name, value in SETTING.findall(open(path).read())}


def cell_sizes(platform, macro_lef):
    sizes = {}
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + [f"{platform}/{macro_lef}"]
    for path in lefs:
        for name, body in MACRO.findall(open(path).read()):
            found = SIZE.search(body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def scan_twin(master, sizes):
    # flops are counted at the size of the scan flop that replaces them
    found = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if found:
        twin = f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"
        if twin in sizes:
            return twin
    return master


def area(sizes, master):
    return sizes[master][0] * sizes[master][1]


def snap(value, grid):
    return round(value / grid) * grid


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    if "FLOW_CONFIG" not in os.environ:
        sys.exit("outline: FLOW_CONFIG names no configuration")
    conf = settings("flow/settings.tcl", os.environ["FLOW_CONFIG"])
    platform = os.environ.get("PLATFORM_DIR", os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    sizes = cell_sizes(platform, conf["macro_lef"])
    masters = [m for m in INSTANCE.findall(open(netlist).read()) if m in sizes]

    macro = conf["macro_master"]
    macro_width, macro_height = sizes[macro]
    macros = sum(1 for m in masters if m == macro)
    macro_area = macros * macro_width * macro_height
    cell_area = sum(area(sizes, scan_twin(m, sizes)) for m in masters if m != macro)
    hold_area = float(conf["hold_buffer_area"])
    core_area = (cell_area + hold_area + macro_area) / float(conf["utilization"])

    if macros != int(conf["macro_count"]):
        sys.exit(f"outline: {macros} {macro} in the netlist, expected {conf['macro_count']}")

    # A configuration may fix the outline; otherwise it follows the cell area
    if "outline_width" in conf:
        width, height = float(conf["outline_width"]), float(conf["outline_height"])
    else:
        aspect = float(conf["aspect_ratio"])
        row = float(conf["row_height"])
        site = float(conf["site_width"])
        height = math.sqrt(core_area / aspect)
        height = snap(height, row)
        width = snap(aspect * height, site)

    per_tier = macros // 2
    site_macros = int(conf["site_macros"])
    sites = per_tier // site_macros
    spare = width - per_tier * macro_width - sites * (site_macros - 1) * float(conf["pair_gap"])
    west, east, channel = (float(conf[k]) for k in ("west_zone", "east_zone", "inner_channel"))
    scale = spare / (west + east + (sites - 1) * channel)
    band = height - 2 * macro_height

    figures = {
        "core_width": width,
        "core_height": height,
        "west_zone": west * scale,
        "east_zone": east * scale,
        "inner_channel": channel * scale,
        "band_height": band,
    }
    with open(output, "w") as out:
        out.write("# outline.tcl : core outline, written by flow/outline.py\n")
        for name, value in figures.items():
            out.write(f"set {name:<14} {value:.3f}\n")

    used = cell_area + hold_area + macro_area
    print(f"cells {len(masters) - macros}, cell area {cell_area:.0f} um2, hold buffers {hold_area:.0f} um2, "
          f"{macros} macros {macro_area:.0f} um2")
    print(f"outline {width:.3f} x {height:.3f} um, utilization {100 * used / (width * height):.1f}%")
    print(f"zones: west {figures['west_zone']:.2f}, channels {figures['inner_channel']:.2f}, "
          f"east {figures['east_zone']:.2f}, band {band:.2f} um")


if __name__ == "__main__":
    main()
