"""Reference model of the PSYNC preamble pilot synchronizer, seen at its ports."""

from dataclasses import dataclass, field

import numpy as np

# sizes
BINS = 32768
BEATS = BINS // 2
STORE_SIZE = 28672
STORE_BASE_BIN = 2048
DC_INDEX = 14336
DC_CARRIER = BINS // 2
PRODUCT_LIMIT = 127
TABLE_WORDS = 512

# CORDIC angles, 65536 a turn
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

REVISIONS = ("a0", "b0", "g0")

LOOP_MIN = -(1 << 23)
LOOP_MAX = (1 << 23) - 1


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def sat24(value):
    return max(LOOP_MIN, min(LOOP_MAX, value))


@dataclass
class Structure:
    code: int
    dx: int
    noc: int
    pilot_signs: np.ndarray  # +1/-1 for pilots m = 0 to P

    @property
    def pairs(self):
        return (self.noc - 1) // self.dx

    @property
    def first_index(self):
        return DC_INDEX - (self.noc - 1) // 2

    @property
    def pair_signs(self):
        signs = np.asarray(self.pilot_signs[: self.pairs + 1], dtype=np.int64)
        return signs[:-1] * signs[1:]

    @property
    def table_word(self):
        return self.code | (self.dx << 8) | (self.noc << 16)

    def table(self):
        bits = np.zeros(TABLE_WORDS * 32, dtype=np.int64)
        bits[: self.pairs] = self.pair_signs < 0
        weights = np.int64(1) << np.arange(32, dtype=np.int64)
        return [int(word) for word in bits.reshape(TABLE_WORDS, 32) @ weights]


def pair_signs_from_table(words, pairs):
    bits = [(words[m // 32] >> (m % 32)) & 1 for m in range(pairs)]
    return np.array([-1 if bit else 1 for bit in bits], dtype=np.int64)


@dataclass
class Settings:
    o_min: int = -96
    span: int = 192
    threshold: int = 0x10000
    shift: int = 12
    kp_f: int = 1
    ki_f: int = 4
    kp_t: int = 1
    ki_t: int = 4
    integral_f: bool = False
    integral_t: bool = False
    loop_enable: bool = True
    timing_gain: int = 0

    @property
    def gains(self):
        return (self.shift | self.kp_f << 4 | self.ki_f << 8 | self.kp_t << 12
                | self.ki_t << 16 | int(self.integral_f) << 20
                | int(self.integral_t) << 21)

    def offsets(self):
        return range(self.o_min, self.o_min + self.span)


# carrier stream

def bins_from_beats(beats):
    words = np.asarray(beats, dtype=np.uint64)
    parts = [(words >> np.uint64(shift)) & np.uint64(0xFFF) for shift in (0, 12, 24, 36)]
    parts = [part.astype(np.int64) for part in parts]
    parts = [part - ((part >> 11) << 12) for part in parts]
    i_part = np.empty(BINS, dtype=np.int64)
    q_part = np.empty(BINS, dtype=np.int64)
    i_part[0::2], q_part[0::2], i_part[1::2], q_part[1::2] = parts
    return i_part, q_part


def beats_from_bins(i_part, q_part):
    fields = [np.asarray(x, dtype=np.int64) & 0xFFF
              for x in (i_part[0::2], q_part[0::2], i_part[1::2], q_part[1::2])]
    return [int(a | b << 12 | c << 24 | d << 36) for a, b, c, d in zip(*fields)]


# differential products

def quantize(product, shift):
    half = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((product + half) >> shift, -PRODUCT_LIMIT, PRODUCT_LIMIT)


def products(i_part, q_part, dx, shift):
    k = np.arange(STORE_SIZE) + STORE_BASE_BIN
    i1, q1 = i_part[k], q_part[k]
    i2, q2 = i_part[k + dx], q_part[k + dx]
    p_i = i1 * i2 + q1 * q2
    p_q = q1 * i2 - i1 * q2
    return quantize(p_i, shift), quantize(p_q, shift)


def store_words(d_i, d_q):
    parts = (np.asarray(d_q, dtype=np.int64) & 0xFF) << 8 | (np.asarray(d_i, dtype=np.int64) & 0xFF)
    words = []
    for group in parts.reshape(-1, 4).tolist():
        words.append(group[0] | group[1] << 16 | group[2] << 32 | group[3] << 48)
    return words


def products_from_store_words(words):
    fields = [(word >> (8 * n)) & 0xFF for word in words for n in range(8)]
    fields = np.array(fields, dtype=np.int64).reshape(-1, 2)
    fields -= (fields >> 7) << 8
    return fields[:, 0], fields[:, 1]


# correlation and peak

def correlate(d_i, d_q, structure, offsets):
    indices = structure.first_index + np.arange(structure.pairs) * structure.dx
    signs = structure.pair_signs
    c_i, c_q = [], []
    for offset in offsets:
        c_i.append(int(signs @ d_i[indices + offset]))
        c_q.append(int(signs @ d_q[indices + offset]))
    return c_i, c_q


def pick_peak(offsets, magnitudes):
    best = 0
    for n, magnitude in enumerate(magnitudes):
        if magnitude > magnitudes[best]:
            best = n
    return offsets[best], magnitudes[best]


# fine timing

def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -(1 << 25) <= x < (1 << 25) and -(1 << 25) <= y < (1 << 25)
        z &= 0xFFFF
    return to_signed(z, 16)


def fine_timing(theta, gain):
    return (theta * gain) >> 12


# loop filter

@dataclass
class LoopState:
    a_f: int = 0
    y_f: int = 0
    a_t: int = 0
    y_t: int = 0


def loop_channel(a, y, error, kp, ki, integral):
    if integral:
        a = sat24(a + (error >> ki))
    return a, sat24(y + (error >> kp) + a)


def loop_update(state, o_star, res_timing, settings):
    a_f, y_f = loop_channel(state.a_f, state.y_f, 256 * o_star,
                            settings.kp_f, settings.ki_f, settings.integral_f)
    a_t, y_t = loop_channel(state.a_t, state.y_t, res_timing,
                            settings.kp_t, settings.ki_t, settings.integral_t)
    return LoopState(a_f, y_f, a_t, y_t)


# whole frame

@dataclass
class FrameResult:
    offsets: list
    c_i: list
    c_q: list
    magnitudes: list
    o_star: int
    peak: int
    lock: bool
    peak_i: int
    peak_q: int
    theta: int
    res_timing: int
    loop: LoopState
    d_i: np.ndarray = field(repr=False)
    d_q: np.ndarray = field(repr=False)

    @property
    def result_word(self):
        return to_unsigned(self.o_star, 8) | int(self.lock) << 8 | to_unsigned(self.res_timing, 16) << 16

    @property
    def peak_word(self):
        return self.peak


def run_frame(i_part, q_part, structure, settings, loop=None, revision="a0"):
    """Search one symbol given as bins; revision "b0" adds the two metal fixes,
    and "g0" also clears carrier 16,384 ahead of the products, as G0's RTL does."""
    assert revision in REVISIONS
    assert 3 <= structure.dx <= 32 and structure.noc % 2 == 1 and structure.noc <= 27649
    assert settings.o_min >= -96 and settings.span >= 1 and settings.o_min + settings.span <= 96
    assert 0 <= settings.shift <= 15 and 0 <= settings.timing_gain < 4096
    loop = loop or LoopState()
    i_part = np.array(i_part, dtype=np.int64)
    q_part = np.array(q_part, dtype=np.int64)
    if revision == "g0":
        i_part[DC_CARRIER] = 0
        q_part[DC_CARRIER] = 0
    d_i, d_q = products(i_part, q_part, structure.dx, settings.shift)
    if revision != "a0":
        d_i[DC_INDEX] = 0
        d_q[DC_INDEX] = 0

    offsets = list(settings.offsets())
    c_i, c_q = correlate(d_i, d_q, structure, offsets)
    for value in c_i + c_q:
        assert -(1 << 23) <= value < (1 << 23)
    magnitudes = [abs(a) + abs(b) for a, b in zip(c_i, c_q)]
    o_star, peak = pick_peak(offsets, magnitudes)
    lock = peak >= settings.threshold

    n = offsets.index(o_star)
    theta = cordic(c_i[n], c_q[n])
    res_timing = fine_timing(theta, settings.timing_gain)

    updated = loop
    if settings.loop_enable and (revision == "a0" or lock):
        updated = loop_update(loop, o_star, res_timing, settings)

    return FrameResult(offsets, c_i, c_q, magnitudes, o_star, peak, lock,
                       c_i[n], c_q[n], theta, res_timing, updated, d_i, d_q)


def run_beats(beats, structure, settings, loop=None, revision="a0"):
    i_part, q_part = bins_from_beats(beats)
    return run_frame(i_part, q_part, structure, settings, loop, revision)
