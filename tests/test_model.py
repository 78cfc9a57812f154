#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py : self-test of the reference model
# ---------------------------------------------------------------------------

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import ftu_model as model  # noqa: E402

PHASES = ((0, 0), (0, 1), (1, 0), (1, 1))
results = {"checks": 0, "failed": 0}


def same(got, want):
    return got == want


def check(name, got, want):
    results["checks"] += 1
    if same(got, want):
        return
    results["failed"] += 1
    while isinstance(got, list) and isinstance(want, list) and len(got) == len(want):
        first = next(n for n in range(len(got)) if got[n] != want[n])
        name, got, want = "%s [%d]" % (name, first), got[first], want[first]
    print("FAIL %s: got %.100r, expected %.100r" % (name, got, want))


def gray(function):
    return [[model.pixel(function(j, i), function(j, i), function(j, i)) for i in range(4)]
            for j in range(4)]


def phase_values(win):
    return [model.channels(model.interpolate(win, py, px))[0] for py, px in PHASES]


# ---------------------------------------------------------------------------
# Upscaler windows
# ---------------------------------------------------------------------------

def test_windows():
    ramp = (0, 10, 30, 60)
    rows = gray(lambda j, i: 200 * j + ramp[i])
    check("H costs", model.costs(rows), (720, 7200, 7920, 6480))
    check("H direction", model.direction(rows), model.H)
    check("H phases", phase_values(rows), [210, 219, 310, 319])

    columns = gray(lambda j, i: 200 * i + ramp[j])
    check("V direction", model.direction(columns), model.V)
    check("V phases", phase_values(columns), [210, 310, 219, 319])

    diagonal = gray(lambda j, i: 400 + 110 * i - 90 * j)
    check("D1 costs", model.costs(diagonal), (3960, 3240, 720, 7200))
    check("D1 direction", model.direction(diagonal), model.D1)
    check("D1 phases", phase_values(diagonal), [420, 475, 375, 430])

    anti = gray(lambda j, i: 400 + 110 * (3 - i) - 90 * j)
    check("D2 direction", model.direction(anti), model.D2)
    check("D2 phases", phase_values(anti), [530, 475, 485, 430])

    halves = gray(lambda j, i: (0, 50, 51, 100)[i])
    check("copy rounds half up", phase_values(halves)[1], 51)

    # flat luma, red and blue overshoot
    stripe = (1023, 0, 0, 1023)
    flat = [[model.pixel(stripe[i], 512, 1023 - stripe[i]) for i in range(4)] for _ in range(4)]
    check("flat costs", model.costs(flat), (0, 0, 0, 0))
    check("four-way tie", model.direction(flat), model.H)
    check("clamp raw", model.interpolate_raw(flat, 0, 1, model.H), [-128, 512, 1151])
    check("clamp", model.channels(model.interpolate(flat, 0, 1)), (0, 512, 1023))

    bump = gray(lambda j, i: 100 if (j, i) == (1, 1) else 0)
    check("H=V costs", model.costs(bump), (600, 600, 800, 800))
    check("H=V tie", phase_values(bump)[1], 56)

    checker = gray(lambda j, i: 100 if (i + j) % 2 == 0 else 0)
    check("D1=D2 tie", model.direction(checker), model.D1)
    check("D1=D2 value", phase_values(checker)[3], 100)

    image = [[model.pixel(0, 0, 7 * r + c) for c in range(16)] for r in range(4)]
    corner = model.window(image, 0, 0)
    check("window clamp top left", [[p & 0x3FF for p in row] for row in corner],
          [[0, 0, 1, 2], [0, 0, 1, 2], [7, 7, 8, 9], [14, 14, 15, 16]])
    corner = model.window(image, 7, 31)
    check("window clamp bottom right", [[p & 0x3FF for p in row] for row in corner],
          [[28, 29, 29, 29], [35, 36, 36, 36], [35, 36, 36, 36], [35, 36, 36, 36]])

    # the comparison must reject a wrong expected value
    check("wrong value rejected", same(phase_values(rows)[1], 220), False)


# ---------------------------------------------------------------------------
# Inset blend
# ---------------------------------------------------------------------------

def test_alpha():
    ramps = {
        0: [16] * 17,
        1: [8] + [16] * 16,
        2: [4, 8, 12] + [16] * 14,
        3: [2, 4, 6, 8, 10, 12, 14] + [16] * 10,
        4: list(range(1, 16)) + [16, 16],
    }
    for s in range(8):
        region = model.decode_descriptor(model.encode_descriptor(0, 1, 0, 0, 16, 64, s))
        got = [model.alpha(region, x, 32) for x in range(17)]
        check("alpha s=%d" % s, got, ramps[min(s, 4)])
    region = model.decode_descriptor(model.encode_descriptor(0, 1, 0, 0, 16, 64, 2))
    check("alpha right edge", model.alpha(region, 63, 32), 4)
    check("alpha top edge", model.alpha(region, 32, 0), 4)
    check("alpha outside", model.alpha(region, 64, 32), 0)
    disabled = model.decode_descriptor(model.encode_descriptor(0, 0, 0, 0, 16, 64, 0))
    check("alpha disabled", model.alpha(disabled, 8, 8), 0)

    blended = model.blend(model.pixel(0, 1023, 512), model.pixel(1023, 0, 512), 4)
    check("blend", model.channels(blended), (256, 767, 512))


# ---------------------------------------------------------------------------
# CRC
# ---------------------------------------------------------------------------

def bitwise_crc(beats):
    crc = 0xFFFFFFFF
    for beat in beats:
        for bit in range(127, -1, -1):
            feedback = ((crc >> 31) ^ (beat >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def test_crc():
    check("CRC-32/MPEG-2 check value", model.crc32_mpeg2(b"123456789"), 0x0376E6E7)
    rng = random.Random(7)
    beats = [rng.getrandbits(128) for _ in range(5)]
    check("beat CRC", model.beats_crc(beats), bitwise_crc(beats))

    words, care = model.row_packet([[0] * 32, [0] * 32], 5, 3, 16, (0, 0), (1, 0))
    check("header", words[0], 5 | 3 << 12 | 1 << 18 | 16 << 20)
    check("packet length", len(words), 18)
    check("packet CRC", words[-1], bitwise_crc(words[:-1]))


# ---------------------------------------------------------------------------
# Strobes and descriptors
# ---------------------------------------------------------------------------

def started_block():
    block = model.Ftu()
    block.load_config(1, 0, 8, 0, 16)
    block.strobe(0, True)
    return block


def inset_flag(block, edge):
    return (block.strobe(edge)["words"][0] >> 18) & 1


def test_strobes():
    block = started_block()
    early = block.strobe(1999)
    check("strobe at 1999", early["accepted"], False)
    check("early counted", block.counters["early"], 1)
    check("early status", block.status >> model.EARLY_STROBE & 1, 1)
    late = block.strobe(2000)
    check("strobe at 2000", (late["accepted"], late["row"], late["y"]), (True, 2, 2))
    check("header edge", late["header_edge"], 2000 + 24)

    block = started_block()
    check("spacing 2000", block.strobe(2000)["accepted"], True)

    block = started_block()
    block.strobe(2000)
    block.strobe(3000, True)
    check("early frame start row", block.row, 0)
    check("frame number waits", block.frame_number, 0)
    block.strobe(4000)
    check("frame number applied", (block.frame_number, block.row), (1, 1))


def test_descriptors():
    region = model.encode_descriptor(0, 1, 0, 0, 2, 8, 0)
    for offset, flag in ((63, 0), (64, 1), (65, 1)):
        block = started_block()
        block.strobe(2000)
        block.commit(4000 - offset, region)
        check("commit %d before strobe" % offset, inset_flag(block, 4000), flag)
        check("commit %d next strobe" % offset, inset_flag(block, 6000), 1)

    first = model.encode_descriptor(0, 1, 0, 0, 2, 8, 0)
    second = model.encode_descriptor(0, 0, 0, 0, 2, 8, 0)
    block = started_block()
    block.commit(1800, first)
    block.commit(1900, second)
    check("newest wins", inset_flag(block, 2000), 0)

    block = started_block()
    block.commit(1900, first)
    check("staging occupied", block.staging_free(0, 1950), False)
    check("other eye free", block.staging_free(1, 1950), True)
    block.commit(1964, second)
    check("waiting set not yet active", inset_flag(block, 2000), 1)
    check("waiting set active next row", inset_flag(block, 4000), 0)


# ---------------------------------------------------------------------------
# STATUS and the interrupt
# ---------------------------------------------------------------------------

def frame_bit(block):
    return block.status >> model.FRAME & 1


def test_status():
    block = model.Ftu()
    check("STATUS after reset", block.status, 0)
    block.strobe(0)
    check("strobe without frame start", frame_bit(block), 0)
    block.strobe(2000, True)
    check("applied frame start", frame_bit(block), 1)

    frame = 1 << model.FRAME
    check("FRAME enabled", block.irq(frame), 1)
    check("FRAME masked", block.irq(0xF), 0)
    check("enable above bit 4", block.irq(0x20), 0)
    block.clear_status(0xF)
    check("clear of bits 0 to 3", frame_bit(block), 1)
    block.clear_status(frame)
    check("clear of FRAME", (block.status, block.irq(0x1F)), (0, 0))

    # early frame start: recorded, applied and reported once at the accepted strobe
    block.strobe(3000, True)
    check("early frame start", frame_bit(block), 0)
    block.clear_status(1 << model.EARLY_STROBE)
    block.strobe(4000)
    check("frame start applied late", (frame_bit(block), block.frame_number), (1, 1))
    block.clear_status(frame)
    block.strobe(6000)
    check("no second FRAME", block.status, 0)

    # a core reset keeps STATUS, a register reset clears it
    block.strobe(8000, True)
    block.reset()
    check("core reset keeps FRAME", frame_bit(block), 1)
    block.strobe(9000)
    check("first strobe after a core reset", frame_bit(block), 1)
    block.reg_reset()
    check("register reset", block.status, 0)
    block.strobe(11000)
    check("strobe without frame start after resets", block.status, 0)
    block.strobe(13000, True)
    check("frame start after resets", block.status, frame)

    check("wrong STATUS rejected", same(block.status, 0), False)


# ---------------------------------------------------------------------------
# Frames through the event model
# ---------------------------------------------------------------------------

def host_packets(lp, ar, images, insets):
    def periphery(eye, b):
        words = model.pixels_to_words(images[eye][b])
        return model.ingress_header(1, eye, 0, b), model.payload_beats(words)

    def inset(eye, y):
        return model.ingress_header(2, eye, 0, y), model.payload_beats(insets[eye][y])

    queue = [periphery(eye, b) for b in range(min(5, ar // 2)) for eye in range(2)]
    queue += [inset(eye, 0) for eye in range(2) if 0 in insets[eye]]
    for y in range(ar - 1):
        queue += [inset(eye, y + 1) for eye in range(2) if y + 1 in insets[eye]]
        if y % 2 == 0 and y >= 4 and y // 2 + 3 < ar // 2:
            queue += [periphery(eye, y // 2 + 3) for eye in range(2)]
    return queue


def run_frame(lp, ar, fa, pf, descriptors, images, insets):
    queue = host_packets(lp, ar, images, insets)
    block = model.Ftu()
    block.load_config(1, fa, ar, pf, lp)
    block.commit(0, descriptors[0])
    block.commit(10, descriptors[1])
    packets = []
    waiting = False
    for row in range(fa + ar + 2):
        result = block.strobe(100 + 2000 * row, row == 0)
        if result["y"] is not None:
            packets.append(result["words"])
        while queue:
            outcome = block.offer(*queue[0], waiting=waiting)
            if outcome in ("wait", "closed"):
                waiting = waiting or outcome == "wait"
                break
            check("packet written", outcome, "written")
            queue.pop(0)
            waiting = False

    check("all packets taken", len(queue), 0)
    check("rows sent", block.rows_sent, ar)
    check("no events", block.counters, {"underrun": 0, "early": 0, "malformed": 0, "late": 0})
    return packets


def test_frame():
    lp, ar = 16, 12
    rng = random.Random(11)
    images = [[[model.pixel(rng.randrange(1024), rng.randrange(1024), rng.randrange(1024))
                for _ in range(lp)] for _ in range(ar // 2)] for _ in range(2)]
    descriptors = [model.encode_descriptor(0, 1, 1, 2, 4, 6, 2),
                   model.encode_descriptor(1, 1, 0, 0, 2, 4, 0)]
    regions = [model.decode_descriptor(word) for word in descriptors]
    insets = [{y: [rng.getrandbits(120) for _ in range(region["w"])]
               for y in range(region["y"], region["y"] + region["h"])} for region in regions]

    packets = run_frame(lp, ar, 6, 4, descriptors, images, insets)
    mismatches = 0
    for y, words in enumerate(packets):
        rows = [model.output_row(images[eye], insets[eye].get(y), regions[eye], y)
                for eye in range(2)]
        flags = tuple(int(model.inset_row(regions[eye], y)) for eye in range(2))
        want, _ = model.row_packet(rows, y, 0, lp, (0, 0), flags)
        mismatches += words != want
    check("rows match", mismatches, 0)

    # acceptance order
    header = model.ingress_header
    block = started_block()
    block.strobe(2000)
    block.strobe(4000)
    block.strobe(6000)
    beats = model.payload_beats([0] * 4)
    check("kind 0 malformed", block.offer(header(0, 0, 0, 0), beats), "malformed")
    check("malformed before frame", block.offer(header(0, 0, 5, 0), beats), "malformed")
    check("next frame waits", block.offer(header(1, 0, 1, 3), beats), "wait")
    check("old frame late", block.offer(header(1, 0, 15, 3), beats), "late")
    check("periphery row late", block.offer(header(1, 0, 0, 0), beats), "late")
    check("inset row late", block.offer(header(2, 0, 0, 3), beats), "late")
    check("inset row early waits", block.offer(header(2, 0, 0, 5), beats), "wait")
    check("short periphery packet", block.offer(header(1, 0, 0, 2), beats[:1]), "malformed")
    check("slot occupied", block.offer(header(1, 0, 0, 2), beats), "wait")
    check("inset row written", block.offer(header(2, 0, 0, 4), beats), "written")
    check("counters", (block.counters["malformed"], block.counters["late"]), (3, 3))
    check("header with last", block.offer(header(1, 1, 0, 3), []), "malformed")


def test_wide_lane_pixels():
    # the wide-memory configuration applies LP rounded down to a multiple of 16
    header = model.ingress_header
    for written, applied in ((24, 16), (1928, 1920), (32, 32)):
        block = model.Ftu(lp_step=16)
        block.load_config(1, 0, 8, 0, written)
        result = block.strobe(0, True)
        check("LP %d applied" % written, block.config["lp"], applied)
        check("LP %d in header" % written, (result["words"][0] >> 20) & 0x7FF, applied)
    block = model.Ftu(lp_step=16)
    block.load_config(1, 0, 8, 0, 24)
    block.strobe(0, True)
    check("beats of the written LP", block.offer(header(1, 0, 0, 0), model.payload_beats([0] * 6)),
          "malformed")
    check("beats of the applied LP", block.offer(header(1, 1, 0, 0), model.payload_beats([0] * 4)),
          "written")
    block = model.Ftu()
    block.load_config(1, 0, 8, 0, 24)
    block.strobe(0, True)
    check("mission keeps LP 24", block.config["lp"], 24)


def read_case(name):
    with open(os.path.join(HERE, "cases", name + ".hex")) as handle:
        words = [int(line, 16) for line in handle if not line.startswith("//")]
    lp, ar, count = words[0] & 0xFFFF, (words[0] >> 16) & 0xFFFF, (words[0] >> 32) & 0xFFFF
    descriptors = words[1:3]
    position = 3
    images = []
    for eye in range(2):
        rows = []
        for _ in range(ar // 2):
            rows.append(model.words_to_pixels(words[position:position + lp // 4]))
            position += lp // 4
        images.append(rows)
    insets = []
    for word in descriptors:
        region = model.decode_descriptor(word)
        rows = {}
        for y in range(region["y"], region["y"] + region["h"]) if region["enable"] else ():
            rows[y] = words[position:position + region["w"]]
            position += region["w"]
        insets.append(rows)
    packets = [words[position + n * (lp + 2):position + (n + 1) * (lp + 2)]
               for n in range(count)]
    check("%s length" % name, len(words), position + count * (lp + 2))
    return lp, ar, descriptors, images, insets, packets


def test_case_files():
    for name in ("case_plain", "case_edges", "case_inset", "case_full"):
        lp, ar, descriptors, images, insets, want = read_case(name)
        got = run_frame(lp, ar, 5, 5, descriptors, images, insets)[:len(want)]
        check("%s packets" % name, got, want)


def main():
    test_windows()
    test_alpha()
    test_crc()
    test_strobes()
    test_descriptors()
    test_status()
    test_frame()
    test_wide_lane_pixels()
    test_case_files()
    print("%d checks, %d failed" % (results["checks"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
