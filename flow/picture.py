#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# picture.py : layout picture of the placed block
# ---------------------------------------------------------------------------
import argparse
import glob
import os
import re
import struct
import zlib

WIDTH = 1000
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
COLORS = {"background": (255, 255, 255), "cell": (200, 60, 50), "tap": (150, 150, 150), "macro": (50, 90, 190),
          "edge": (0, 0, 0)}

# Colours by unit, for the registers, whose names keep their hierarchy; other cells are
# drawn pale
UNIT_COLORS = (
    (r"g_lane\[0\]\.u_lane\.", (200, 40, 40)),
    (r"g_lane\[1\]\.u_lane\.", (235, 150, 20)),
    (r"g_lane\[2\]\.u_lane\.", (140, 40, 170)),
    (r"g_lane\[3\]\.u_lane\.", (230, 100, 190)),
    (r"g_eye\[\d\]\.u_line_buffer\.", (30, 150, 60)),
    (r"g_eye\[\d\]\.u_inset_buffer\.", (20, 175, 195)),
    (r"u_ingress\.", (130, 85, 40)),
    (r"(g_lane\[\d\]\.u_stitch|u_packer)\.", (40, 40, 40)),
)
OTHER_REGISTER = (130, 130, 130)
OTHER_CELL = (220, 220, 220)


def sizes(platform, macro_lef):
    found = {}
    for path in glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + [macro_lef]:
        for name, body in MACRO.findall(open(path).read()):
            size = SIZE.search(body)
            if size:
                found[name] = (float(size.group(1)), float(size.group(2)))
    return found


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("output")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--units", action="store_true", help="colour the registers by unit")
    args = parser.parse_args()
    definition, output = args.definition, args.output
    text = open(definition).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(COLORS["background"] * (WIDTH * height))
    masters = sizes(os.environ["PLATFORM_DIR"], args.macro_lef)
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

    def fill(x1, y1, x2, y2, color):
        left, right = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
        for y in range(max(0, int((die[3] - y2) * scale)), min(height, max(int((die[3] - y1) * scale), int((die[3] - y2) * scale) + 1))):
            pixels[(y * WIDTH + left) * 3:(y * WIDTH + min(right, WIDTH)) * 3] = bytes(color) * (min(right, WIDTH) - left)

    # By units, the pale cells go first, so that no register is drawn over
    def color_of(name, master, kind):
        if not args.units or kind != "cell":
            return COLORS[kind]
        plain = name.replace("\\", "")
        return next((c for pattern, c in UNIT_COLORS if re.match(pattern, plain)),
                    OTHER_REGISTER if re.match(r"(S?DFF|SDF)", master) else OTHER_CELL)

    for kind in ("tap", "pale", "cell", "macro"):
        for name, master, x, y, orient in COMPONENT.findall(section):
            width, tall = masters.get(master, (0.0, 0.0))
            found = "macro" if master.startswith("fakeram") else "tap" if master.startswith("TAPCELL") else "cell"
            color = color_of(name, master, found)
            if found == "cell" and color == OTHER_CELL:
                found = "pale"
            if found != kind:
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, tall = tall, width
            fill(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + tall, color)
    for x1, y1, x2, y2 in ((die[0], die[1], die[2], die[1] + 0.4), (die[0], die[3] - 0.4, die[2], die[3]),
                           (die[0], die[1], die[0] + 0.4, die[3]), (die[2] - 0.4, die[1], die[2], die[3])):
        fill(x1, y1, x2, y2, COLORS["edge"])
    write_png(output, pixels, WIDTH, height)


if __name__ == "__main__":
    main()
