#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py : writes the testbench row vector files
# ---------------------------------------------------------------------------

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ftu_model as model  # noqa: E402

FULL = 1023
RULE = "// " + "-" * 75


# ---------------------------------------------------------------------------
# Images
# ---------------------------------------------------------------------------

def random_image(rng, rows, columns):
    return [[model.pixel(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
             for _ in range(columns)] for _ in range(rows)]


def random_inset(rng, region):
    if not region["enable"]:
        return {}
    return {y: model.pixels_to_words(random_image(rng, 1, 4 * region["w"])[0])
            for y in range(region["y"], region["y"] + region["h"])}


def gray(value):
    return model.pixel(value, value, value)


def place(image, column, tile):
    for j, row in enumerate(tile):
        for i, value in enumerate(row):
            image[j][column + i] = value


def gray_tile(function):
    return [[gray(function(j, i)) for i in range(4)] for j in range(4)]


def chroma_tile(green, red):
    """Luma follows green only, since red + blue is always 1023."""
    return [[model.pixel(red(j, i), green(j, i), FULL - red(j, i)) for i in range(4)]
            for j in range(4)]


def tie_tile(directions):
    """First two-level window, in pattern order, whose cheapest directions are exactly these."""
    for pattern in range(1 << 16):
        tile = gray_tile(lambda j, i: FULL * ((pattern >> (4 * j + i)) & 1))
        cost = model.costs(tile)
        cheapest = {d for d in range(4) if cost[d] == min(cost)}
        if cheapest == set(directions):
            return tile
    raise SystemExit("no two-level window ties %s" % sorted(directions))


# Each tile is placed in periphery rows 0 to 3, so it is exactly the window of
# output rows 2 and 3 at the tile's second column.
def edge_images():
    eye0 = [[0] * 32 for _ in range(4)]
    eye1 = [[0] * 32 for _ in range(4)]

    # steps, lines and ramps
    place(eye0, 0, gray_tile(lambda j, i: FULL if i >= 2 else 0))
    place(eye0, 4, gray_tile(lambda j, i: FULL if j >= 2 else 0))
    place(eye0, 8, gray_tile(lambda j, i: FULL if i == j else 0))
    place(eye0, 12, gray_tile(lambda j, i: FULL if i + j == 3 else 0))
    place(eye0, 16, gray_tile(lambda j, i: 200 * j + (0, 10, 30, 60)[i]))
    place(eye0, 20, gray_tile(lambda j, i: 200 * i + (0, 10, 30, 60)[j]))
    place(eye0, 24, gray_tile(lambda j, i: 400 + 110 * i - 90 * j))
    place(eye0, 28, gray_tile(lambda j, i: 400 + 110 * (3 - i) - 90 * j))

    # overshoot along each direction, so both clamps
    stripe = (FULL, 0, 0, FULL)
    place(eye1, 0, chroma_tile(lambda j, i: 300 * j, lambda j, i: stripe[i]))
    place(eye1, 4, chroma_tile(lambda j, i: 300 * i, lambda j, i: stripe[j]))
    place(eye1, 8, chroma_tile(lambda j, i: 450 + 150 * (i - j), lambda j, i: stripe[j]))
    place(eye1, 12, chroma_tile(lambda j, i: 150 * (i + j), lambda j, i: stripe[j]))

    # ties
    place(eye1, 16, tie_tile({model.H, model.D1}))
    place(eye1, 20, tie_tile({model.H, model.D2}))
    place(eye1, 24, tie_tile({model.V, model.D1}))
    place(eye1, 28, tie_tile({model.V, model.D2}))
    return [eye0, eye1]


# ---------------------------------------------------------------------------
# Coverage of the edge case
# ---------------------------------------------------------------------------

CUBIC_ROWS = [(0, 1, model.H), (1, 0, model.V), (1, 1, model.H), (1, 1, model.V),
              (1, 1, model.D1), (1, 1, model.D2)]


def edge_coverage(images, output_rows):
    seen = set()
    for image in images:
        for y in range(output_rows):
            for x in range(2 * len(image[0])):
                win = model.window(image, y, x)
                cost = model.costs(win)
                dirn = cost.index(min(cost))
                phase = (y & 1, x & 1)
                seen.add(("direction",) + phase + (dirn,))
                cheapest = tuple(d for d in range(4) if cost[d] == min(cost))
                if len(cheapest) > 1:
                    seen.add(("tie",) + cheapest)
                for raw in model.interpolate_raw(win, phase[0], phase[1], dirn):
                    if raw < 0:
                        seen.add(("low",) + phase + (dirn,))
                    if raw > FULL:
                        seen.add(("high",) + phase + (dirn,))
                for value in (p for row in win for p in row):
                    for channel in model.channels(value):
                        if channel in (0, FULL):
                            seen.add(("saturated", channel))

    wanted = {("direction", py, px, d) for py in (0, 1) for px in (0, 1) for d in range(4)}
    wanted |= {(kind,) + row for kind in ("low", "high") for row in CUBIC_ROWS}
    wanted |= {("tie",) + pair for pair in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))}
    wanted |= {("tie", 0, 1, 2, 3), ("saturated", 0), ("saturated", FULL)}
    missing = sorted(wanted - seen)
    if missing:
        raise SystemExit("case_edges misses %s" % missing)
    return len(wanted)


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def expected_packets(images, insets, regions, lp, count):
    words = []
    for y in range(count):
        rows = [model.output_row(images[eye], insets[eye].get(y), regions[eye], y)
                for eye in range(2)]
        flags = tuple(int(model.inset_row(regions[eye], y)) for eye in range(2))
        packet, care = model.row_packet(rows, y, 0, lp, (0, 0), flags)
        if any(mask != (1 << 128) - 1 for mask in care):
            raise SystemExit("row %d has unspecified bits" % y)
        words.extend(packet)
    return words


def write_case(name, lp, ar, count, descriptors, images, insets):
    regions = [model.decode_descriptor(word) for word in descriptors]
    words = [lp | ar << 16 | count << 32]
    words.extend(descriptors)
    for eye in range(2):
        for row in images[eye]:
            words.extend(model.pixels_to_words(row))
    for eye in range(2):
        region = regions[eye]
        if region["enable"]:
            for y in range(region["y"], region["y"] + region["h"]):
                words.extend(insets[eye][y])
    words.extend(expected_packets(images, insets, regions, lp, count))

    path = os.path.join(HERE, name + ".hex")
    with open(path, "w") as handle:
        handle.write(RULE + "\n")
        handle.write("// %s.hex : generated by tests/cases/gen_cases.py\n" % name)
        handle.write(RULE + "\n")
        for word in words:
            handle.write("%032x\n" % word)
    print("%-12s LP %4d  AR %2d  N %2d  %5d words" % (name, lp, ar, count, len(words)))


def main():
    # case_plain
    rng = random.Random(1)
    descriptors = [model.encode_descriptor(0, 0, 0, 0, 0, 0, 0),
                   model.encode_descriptor(1, 0, 1, 1, 2, 2, 3, reserved=0xA5A5)]
    images = [random_image(rng, 4, 16) for _ in range(2)]
    write_case("case_plain", 16, 8, 8, descriptors, images, [{}, {}])

    # case_edges
    images = edge_images()
    covered = edge_coverage(images, 8)
    descriptors = [model.encode_descriptor(0, 0, 0, 0, 0, 0, 0),
                   model.encode_descriptor(1, 0, 0, 0, 0, 0, 0)]
    write_case("case_edges", 32, 8, 8, descriptors, images, [{}, {}])
    print("%-12s %d coverage points hit" % ("", covered))

    # case_inset
    rng = random.Random(2)
    descriptors = [model.encode_descriptor(0, 1, 5, 2, 6, 6, 2),
                   model.encode_descriptor(1, 1, 0, 0, 5, 4, 0)]
    regions = [model.decode_descriptor(word) for word in descriptors]
    images = [random_image(rng, 6, 32) for _ in range(2)]
    insets = [random_inset(rng, region) for region in regions]
    write_case("case_inset", 32, 12, 12, descriptors, images, insets)

    # case_full
    rng = random.Random(3)
    descriptors = [model.encode_descriptor(0, 0, 0, 0, 0, 0, 0),
                   model.encode_descriptor(1, 1, 400, 0, 320, 4, 4)]
    regions = [model.decode_descriptor(word) for word in descriptors]
    images = [random_image(rng, 2, 1920) for _ in range(2)]
    insets = [random_inset(rng, region) for region in regions]
    write_case("case_full", 1920, 4, 2, descriptors, images, insets)


if __name__ == "__main__":
    main()
