#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ftu_model.py : bit-exact reference model of FOYER-FTU
# ---------------------------------------------------------------------------

D_ROW = 24
STROBE_SPACING = 2000
COMMIT_DELAY = 64
ROW_SLOTS = 5
INSET_BEATS = 160

H, V, D1, D2 = range(4)
CUBIC = (-1, 9, 9, -1)
COPY = (0, 16, 0, 0)

KIND_PERIPHERY = 1
KIND_INSET = 2

UNDERRUN, EARLY_STROBE, MALFORMED, LATE, FRAME = range(5)
STATUS_BITS = 0x1F

RESET_CONFIG = {"enable": 0, "fa": 8, "ar": 3840, "pf": 4, "lp": 1920}


# ---------------------------------------------------------------------------
# Pixels and words
# ---------------------------------------------------------------------------

def pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def channels(value):
    return ((value >> 20) & 0x3FF, (value >> 10) & 0x3FF, value & 0x3FF)


def pack_word(pixels):
    word = 0
    for k, value in enumerate(pixels):
        word |= (value & 0x3FFFFFFF) << (30 * k)
    return word


def unpack_word(word):
    return [(word >> (30 * k)) & 0x3FFFFFFF for k in range(4)]


def words_to_pixels(words):
    pixels = []
    for word in words:
        pixels.extend(unpack_word(word))
    return pixels


def pixels_to_words(pixels):
    return [pack_word(pixels[n:n + 4]) for n in range(0, len(pixels), 4)]


# ---------------------------------------------------------------------------
# Upscaler
# ---------------------------------------------------------------------------

def luma(value):
    red, green, blue = channels(value)
    return (red + 2 * green + blue + 2) >> 2


def window(image, y, x):
    rows = len(image)
    b = y >> 1
    c = x >> 1
    cols = len(image[min(max(b, 0), rows - 1)])
    result = []
    for j in range(4):
        row = image[min(max(b - 1 + j, 0), rows - 1)]
        result.append([row[min(max(c - 1 + i, 0), cols - 1)] for i in range(4)])
    return result


def gradients(win):
    lum = [[luma(value) for value in row] for row in win]
    g_h = sum(abs(lum[j][i + 1] - lum[j][i]) for j in range(4) for i in range(3))
    g_v = sum(abs(lum[j + 1][i] - lum[j][i]) for j in range(3) for i in range(4))
    g_d1 = sum(abs(lum[j + 1][i + 1] - lum[j][i]) for j in range(3) for i in range(3))
    g_d2 = sum(abs(lum[j + 1][i] - lum[j][i + 1]) for j in range(3) for i in range(3))
    return (g_h, g_v, g_d1, g_d2)


def costs(win):
    g_h, g_v, g_d1, g_d2 = gradients(win)
    return (3 * g_h, 3 * g_v, 4 * g_d1, 4 * g_d2)


def direction(win):
    cost = costs(win)
    return cost.index(min(cost))


# weights, and per tap the two window positions summed
def tap_pairs(py, px, dirn):
    if (py, px) == (0, 0):
        return COPY, [None, ((1, 1), (1, 1)), None, None]
    if (py, px) == (0, 1):
        if dirn == H:
            return CUBIC, [((1, k), (1, k)) for k in range(4)]
        return COPY, [None, ((1, 1), (1, 2)), None, None]
    if (py, px) == (1, 0):
        if dirn == V:
            return CUBIC, [((k, 1), (k, 1)) for k in range(4)]
        return COPY, [None, ((1, 1), (2, 1)), None, None]
    if dirn == H:
        return CUBIC, [((1, k), (2, k)) for k in range(4)]
    if dirn == V:
        return CUBIC, [((k, 1), (k, 2)) for k in range(4)]
    if dirn == D1:
        return CUBIC, [((k, k), (k, k)) for k in range(4)]
    return CUBIC, [((k, 3 - k), (k, 3 - k)) for k in range(4)]


# per channel, shifted but not clamped
def interpolate_raw(win, py, px, dirn):
    weights, pairs = tap_pairs(py, px, dirn)
    raw = []
    for shift in (20, 10, 0):
        total = 16
        for weight, pair in zip(weights, pairs):
            if pair is None:
                continue
            (j0, i0), (j1, i1) = pair
            tap = ((win[j0][i0] >> shift) & 0x3FF) + ((win[j1][i1] >> shift) & 0x3FF)
            total += weight * tap
        raw.append(total >> 5)
    return raw


def interpolate(win, py, px, dirn=None):
    if dirn is None:
        dirn = direction(win)
    raw = interpolate_raw(win, py, px, dirn)
    return pixel(*[min(max(value, 0), 1023) for value in raw])


def upscale(image, y, x):
    return interpolate(window(image, y, x), y & 1, x & 1)


def upscale_row(image, y):
    lp = len(image[min(y >> 1, len(image) - 1)])
    result = []
    for c in range(lp):
        win = window(image, y, 2 * c)
        dirn = direction(win)
        result.append(interpolate(win, y & 1, 0, dirn))
        result.append(interpolate(win, y & 1, 1, dirn))
    return result


# ---------------------------------------------------------------------------
# Region descriptors and inset blend
# ---------------------------------------------------------------------------

def encode_descriptor(eye, enable, x, y, w, h, s, reserved=0):
    return ((eye & 1) | (enable & 1) << 1 | (x & 0x3FF) << 2 | (y & 0xFFF) << 12
            | (w & 0x1FF) << 24 | (h & 0xFFF) << 33 | (s & 0x7) << 45
            | (reserved & 0xFFFF) << 48)


def decode_descriptor(word):
    return {
        "eye": word & 1,
        "enable": (word >> 1) & 1,
        "x": (word >> 2) & 0x3FF,
        "y": (word >> 12) & 0xFFF,
        "w": (word >> 24) & 0x1FF,
        "h": (word >> 33) & 0xFFF,
        "s": (word >> 45) & 0x7,
    }


DISABLED = decode_descriptor(0)


def inset_row(region, y):
    return bool(region["enable"]) and region["y"] <= y < region["y"] + region["h"]


def inside(region, x, y):
    left = 4 * region["x"]
    return inset_row(region, y) and left <= x < left + 4 * region["w"]


def alpha(region, x, y):
    if not inside(region, x, y):
        return 0
    left = 4 * region["x"]
    distance = min(x - left, left + 4 * region["w"] - 1 - x,
                   y - region["y"], region["y"] + region["h"] - 1 - y)
    feather = min(region["s"], 4)
    if distance + 1 >= 1 << feather:
        return 16
    return (distance + 1) << (4 - feather)


def blend(upscaled, inset, weight):
    result = []
    for shift in (20, 10, 0):
        u = (upscaled >> shift) & 0x3FF
        i = (inset >> shift) & 0x3FF
        result.append((weight * i + (16 - weight) * u + 8) >> 4)
    return pixel(*result)


# None marks a pixel whose inset word was never written
def output_row(image, inset_words, region, y):
    pixels = upscale_row(image, y)
    if not inset_row(region, y):
        return pixels
    left = 4 * region["x"]
    for x in range(left, min(left + 4 * region["w"], len(pixels))):
        word = (x - left) >> 2
        if inset_words is None or word >= len(inset_words):
            pixels[x] = None
            continue
        inset = unpack_word(inset_words[word])[(x - left) & 3]
        pixels[x] = blend(pixels[x], inset, alpha(region, x, y))
    return pixels


# ---------------------------------------------------------------------------
# Row packets
# ---------------------------------------------------------------------------

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
            crc &= 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_mpeg2(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def beats_crc(beats):
    crc = 0xFFFFFFFF
    for beat in beats:
        crc = crc32_mpeg2(beat.to_bytes(16, "big"), crc)
    return crc


def row_header(y, tag, underrun, inset, lp):
    return ((y & 0xFFF) | (tag & 0xF) << 12 | underrun[0] << 16 | underrun[1] << 17
            | inset[0] << 18 | inset[1] << 19 | (lp & 0x7FF) << 20)


# The care masks clear the bits of an underrun eye's pixels, and the CRC with
# them, because the specification leaves those values open.
def row_packet(rows, y, tag, lp, underrun=(0, 0), inset=(0, 0)):
    header = row_header(y, tag, underrun, inset, lp)
    words = [header]
    care = [(1 << 128) - 1]
    lane_pixels = []
    for eye in range(2):
        pixels = rows[eye] if rows[eye] is not None else [None] * (2 * lp)
        lane_pixels.append(pixels[:lp])
        lane_pixels.append(pixels[lp:2 * lp])
    for n in range(lp):
        word = 0
        mask = 0xFF << 120
        for lane in range(4):
            value = lane_pixels[lane][n]
            if value is not None:
                word |= value << (30 * lane)
                mask |= 0x3FFFFFFF << (30 * lane)
        words.append(word)
        care.append(mask)
    known = all(mask == (1 << 128) - 1 for mask in care)
    words.append(beats_crc(words) if known else 0)
    care.append(((1 << 128) - 1) if known else ((1 << 128) - 1) ^ 0xFFFFFFFF)
    return words, care


# ---------------------------------------------------------------------------
# Ingress packets
# ---------------------------------------------------------------------------

def ingress_header(kind, eye, tag, row):
    return (kind & 3) | (eye & 1) << 2 | (tag & 0xF) << 8 | (row & 0xFFF) << 12


def decode_ingress_header(beat):
    return {
        "kind": beat & 3,
        "eye": (beat >> 2) & 1,
        "tag": (beat >> 8) & 0xF,
        "row": (beat >> 12) & 0xFFF,
    }


def payload_beats(words):
    beats = []
    for n in range(0, len(words), 2):
        upper = words[n + 1] if n + 1 < len(words) else 0
        beats.append(words[n] | upper << 128)
    return beats


def beat_words(beats):
    words = []
    for beat in beats:
        words.append(beat & ((1 << 128) - 1))
        words.append(beat >> 128)
    return words


# ---------------------------------------------------------------------------
# Event-level block
# ---------------------------------------------------------------------------

# Edges are given as TIMESTAMP values. lp_step is the multiple to which LP is
# rounded down when applied: 16 in the wide-memory configuration, whose lane
# rows start on 256-bit words. The default of 1 applies LP as written.
class Ftu:

    def __init__(self, lp_step=1):
        self.lp_step = lp_step
        self.reg_reset()
        self.reset()

    # register file reset
    def reg_reset(self):
        self.status = 0

    # Core reset. STATUS lives in the register file and keeps its bits.
    def reset(self):
        self.config = dict(RESET_CONFIG)
        self.pending_config = None
        self.row = 0
        self.frame_number = 0
        self.frame_started = False
        self.frame_start_pending = False
        self.last_accept = None
        self.strobe_time = 0
        self.commit_time = [0, 0]
        self.staged = [[], []]
        self.active = [dict(DISABLED), dict(DISABLED)]
        self.counters = {"underrun": 0, "early": 0, "malformed": 0, "late": 0}
        self.rows_sent = 0
        self._clear_buffers()

    def _clear_buffers(self):
        self.slots = [[None] * ROW_SLOTS for _ in range(2)]
        self.banks = [[None, None] for _ in range(2)]
        self.write_bank = [0, 0]

    def _event(self, name, bit):
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
        self.status |= 1 << bit

    # configuration copy, held until a frame start
    def load_config(self, enable, fa, ar, pf, lp):
        self.pending_config = {"enable": enable & 1, "fa": fa & 0xFFF, "ar": ar & 0xFFF,
                               "pf": pf & 0xF, "lp": lp & 0x7FF & -self.lp_step}

    def clear_status(self, mask):
        self.status &= ~mask & STATUS_BITS

    def irq(self, enable_mask):
        return int(self.status & enable_mask & STATUS_BITS != 0)

    def core_registers(self):
        return {
            0x020: self.counters["underrun"],
            0x024: self.counters["early"],
            0x028: self.counters["malformed"],
            0x02C: self.counters["late"],
            0x030: (self.row & 0xFFF) | (self.frame_number & 0xF) << 12
                   | int(self.frame_started) << 16,
            0x038: self.strobe_time & 0xFFFFFFFF,
            0x03C: self.commit_time[0] & 0xFFFFFFFF,
            0x040: self.commit_time[1] & 0xFFFFFFFF,
            0x044: self.rows_sent,
        }

    # descriptors
    def staging_free(self, eye, edge):
        return not self.staged[eye] or edge - self.staged[eye][-1][0] >= COMMIT_DELAY

    def commit(self, edge, word):
        region = decode_descriptor(word)
        eye = region["eye"]
        if not self.staging_free(eye, edge):
            raise ValueError("eye %d staging register still occupied at edge %d" % (eye, edge))
        self.staged[eye].append((edge, region))
        self.commit_time[eye] = edge

    def _activate(self, edge):
        for eye in range(2):
            ready = [entry for entry in self.staged[eye] if edge - entry[0] >= COMMIT_DELAY]
            if ready:
                self.active[eye] = ready[-1][1]
                self.staged[eye] = [entry for entry in self.staged[eye]
                                    if edge - entry[0] < COMMIT_DELAY]

    # rows
    def output_row_of_strobe(self):
        y = self.row - self.config["fa"]
        return y if y >= 0 else -1

    def _start_frame(self):
        if self.frame_started:
            self.frame_number += 1
        self.frame_started = True
        self.frame_start_pending = False
        self.status |= 1 << FRAME
        self._clear_buffers()
        if self.pending_config is not None:
            self.config = self.pending_config
            self.pending_config = None

    def strobe(self, edge, frame_start=False):
        if frame_start:
            self.row = 0
            self.frame_start_pending = True
        else:
            self.row = min(self.row + 1, 8191)

        accepted = self.last_accept is None or edge - self.last_accept >= STROBE_SPACING
        result = {"accepted": accepted, "row": self.row, "y": None, "header_edge": None,
                  "words": None, "care": None, "underrun": None}
        if not accepted:
            self._event("early", EARLY_STROBE)
            return result
        self.last_accept = edge
        self.strobe_time = edge

        if self.frame_start_pending:
            self._start_frame()
        self._activate(edge)

        # bank swap at active rows only
        y = self.row - self.config["fa"]
        if 0 <= y < self.config["ar"]:
            for eye in range(2):
                self.write_bank[eye] ^= 1

        # periphery retirement
        for eye in range(2):
            for slot, entry in enumerate(self.slots[eye]):
                if entry is not None and 2 * entry["row"] + 4 <= y:
                    self.slots[eye][slot] = None

        if not (self.frame_started and self.config["enable"] and 0 <= y < self.config["ar"]):
            return result
        result["y"] = y
        result["header_edge"] = edge + D_ROW
        result["words"], result["care"], result["underrun"] = self._row_packet(y)
        self.rows_sent = (self.rows_sent + 1) & 0xFFFF
        if any(result["underrun"]):
            self._event("underrun", UNDERRUN)
        return result

    def _row_packet(self, y):
        lp = self.config["lp"]
        periphery_rows = self.config["ar"] // 2
        b = y >> 1
        needed = sorted({min(max(b + k, 0), periphery_rows - 1) for k in (-1, 0, 1, 2)})
        rows = [None, None]
        underrun = [0, 0]
        inset_flags = [int(inset_row(self.active[eye], y)) for eye in range(2)]
        for eye in range(2):
            image = [None] * periphery_rows
            for r in needed:
                entry = self.slots[eye][r % ROW_SLOTS]
                if entry is None or entry["row"] != r or not entry["present"]:
                    underrun[eye] = 1
                    break
                image[r] = entry["pixels"]
            read = self.banks[eye][self.write_bank[eye] ^ 1]
            inset_words = None
            if inset_flags[eye]:
                if read is None or read["row"] != y or not read["present"]:
                    underrun[eye] = 1
                else:
                    inset_words = read["words"]
            if not underrun[eye]:
                rows[eye] = output_row(image, inset_words, self.active[eye], y)
        words, care = row_packet(rows, y, self.frame_number, lp, underrun, inset_flags)
        return words, care, underrun

    # ingress
    def ingress_open(self):
        fa = self.config["fa"]
        return (self.frame_started and self.config["enable"] == 1
                and fa - self.config["pf"] <= self.row < fa + self.config["ar"])

    # Returns closed, wait, malformed, late or written. A packet that was told
    # to wait is offered again with waiting set, which skips the malformed step.
    def offer(self, header, payload, waiting=False):
        if not self.ingress_open():
            return "closed"
        field = decode_ingress_header(header)
        kind, eye, row = field["kind"], field["eye"], field["row"]
        ar = self.config["ar"]
        lp = self.config["lp"]

        # malformed
        if not waiting and (kind not in (KIND_PERIPHERY, KIND_INSET) or not payload
                or (kind == KIND_PERIPHERY and row >= ar // 2)
                or (kind == KIND_INSET and row >= ar)):
            self._event("malformed", MALFORMED)
            return "malformed"

        # frame
        distance = (field["tag"] - self.frame_number) & 0xF
        if distance >= 8:
            self._event("late", LATE)
            return "late"
        if distance != 0:
            return "wait"

        # late
        y_s = self.output_row_of_strobe()
        if kind == KIND_PERIPHERY and y_s >= min(2 * row + 3, ar - 1):
            self._event("late", LATE)
            return "late"
        if kind == KIND_INSET and y_s >= row:
            self._event("late", LATE)
            return "late"

        # space
        if kind == KIND_PERIPHERY:
            slot = row % ROW_SLOTS
            if self.slots[eye][slot] is not None:
                return "wait"
        else:
            bank = self.banks[eye][self.write_bank[eye]]
            if row != y_s + 1 or (bank is not None and bank["row"] > y_s):
                return "wait"

        # write
        if kind == KIND_PERIPHERY:
            limit = lp // 8
            good = len(payload) == limit
            words = beat_words(payload[:limit])
            self.slots[eye][row % ROW_SLOTS] = {
                "row": row, "present": good, "pixels": words_to_pixels(words)[:lp]}
        else:
            good = len(payload) <= INSET_BEATS
            words = beat_words(payload[:INSET_BEATS])
            self.banks[eye][self.write_bank[eye]] = {
                "row": row, "present": good, "fresh": True, "words": words}
        if not good:
            self._event("malformed", MALFORMED)
            return "malformed"
        return "written"
