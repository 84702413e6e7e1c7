#!/usr/bin/env python3
# ==============================================================================
# rach_model.py    Reference model and testbench case generator
# ==============================================================================

import argparse
import functools
import math
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

ANGLE_UNITS = 65536
UNIT_RADIANS = 2.0 * math.pi / ANGLE_UNITS

CARRIERS = 4
CANDIDATES = 48
NPRACH_SYMBOLS = 20
NPRACH_TONES = 48
SLOT_SYMBOLS = 7
SLOT_TONES = 12
PILOT_SYMBOL = 3
DATA_SYMBOLS = (0, 1, 2, 4, 5, 6)
BEATS_PER_SLOT = 18
TABLE_ENTRIES = 16
TICK_CYCLES = 65536

# phi(t) of the NPUSCH DMRS base sequences of 12 tones, in units of pi / 4
# (TS 36.211 Table 5.5.1.2-1, the rows of Table 10.1.4.1.2-3)
DMRS_PHI = (
    "-1  1  3 -3  3  3  1  1  3  1 -3  3",
    " 1  1  3  3  3 -1  1 -3 -3  1 -3  3",
    " 1  1 -3 -3 -3 -1 -3 -3  1 -3  1 -1",
    "-1  1  1  1  1 -1 -3 -3  1 -3  3 -1",
    "-1  3  1 -1  1 -1 -3 -1  1 -1  1  3",
    " 1 -3  3 -1 -1  1  1 -1 -1  3 -3  1",
    "-1  3 -3 -3 -3  3  1 -1  3  3 -3  1",
    "-3 -1 -1 -1  1 -3  3 -1  1 -3  3  1",
    " 1 -3  3  1 -1 -1 -1  1  1  3 -1  1",
    " 1 -3 -1  3  3 -1 -3  1  1  1  1  1",
    "-1  3 -1  1  1 -3 -3 -1 -3 -3  3 -1",
    " 3  1 -1 -1  3  3 -3  1  3  1  3  3",
    " 1 -3  1  1 -3  1  1  1 -3 -3 -3  1",
    " 3  3 -3  3 -3  1  1  3 -1 -3  3  3",
    "-3  1 -1 -3 -1  3  1  3  3  3 -1  1",
    " 3 -1  1 -3 -1 -1  1  1  3  1 -1 -3",
    " 1  3  1 -1  1  3  3  3 -1 -1  3 -1",
    "-3  1  1  3 -3  3 -3 -3  3  1  3 -1",
    "-3  3  1  1 -3  1 -3 -3 -1 -1  1 -3",
    "-1  3  1  3  1 -1 -1  3 -3 -1 -3 -1",
    "-1 -3  1  1  1  1  3  1 -1  1 -3 -1",
    "-1  3 -1  1 -3 -3 -3 -3 -3  1 -1 -3",
    " 1  1 -3 -3 -3 -3 -1  3 -3  1 -3  3",
    " 1  1 -1 -3 -1 -3  1 -1  1  3 -1  1",
    " 1  1  3  1  3  3 -1  1 -1 -3 -3  1",
    " 1 -3  3  3  1  3  3  1 -3 -1 -1  3",
    " 1  3 -3 -3  3 -3  1 -1 -1  3 -1 -3",
    "-3 -1 -3 -1 -3  3  1 -1  1  3 -3 -3",
    "-1  3 -3  3 -1  3  3 -3  3  3 -1 -1",
    " 3 -3 -3 -1 -1 -3 -1  3 -3  3  1 -1",
)
DMRS_SEQUENCES = 30

HOP_CLASS = {1: 0, -1: 1, 6: 2, -6: 3}

# Tolerances of the fields that depend on the arctan's rounding
ATAN_ERROR = 26
TA_TOLERANCE = 8
FREQ_TOLERANCE = 64
FW_TOLERANCE = 16

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

REG_ID = 0x00
REG_CTRL = 0x01
REG_THRESH = 0x02
REG_REPS = 0x03
REG_LOOP = 0x04
REG_EXPIRY = 0x05
REG_RATE_LIMIT = 0x06
REG_COMMIT = 0x08
REG_STATUS = 0x09
REG_PASS_MAX = 0x0A
REG_LOOP_MAX = 0x0B
REG_PASSES = 0x0C
REG_CAPS = 0x0D
REG_CELL = (0x10, 0x11, 0x12, 0x13)
CELL_MASK = 0x9F1F01FF

ID_VALUE = 0x52414348


@dataclass
class Config:
    enable: int = 0xF
    threshold: int = 0x4000
    reps: tuple = (0, 0, 0, 0)
    loop_shift: int = 1
    demap_shift: int = 6
    pilot_threshold: int = 0x0100
    expiry: int = 8
    rate_limit: int = 0
    rate_shift: int = 3
    cells: tuple = (0, 0, 0, 0)

    def reps_code(self, carrier):
        return self.reps[carrier]

    def cell_id(self, carrier):
        return self.cells[carrier] & 0x1FF

    def registers(self, rate_tracking=False):
        reps_word = 0
        for carrier, code in enumerate(self.reps):
            reps_word |= code << (3 * carrier)
        loop_word = self.loop_shift | (self.demap_shift << 8) | (self.pilot_threshold << 16)
        words = {
            REG_CTRL: self.enable,
            REG_THRESH: self.threshold,
            REG_REPS: reps_word,
            REG_LOOP: loop_word,
            REG_EXPIRY: self.expiry,
        }
        for carrier, word in enumerate(self.cells):
            words[REG_CELL[carrier]] = word
        if rate_tracking:
            words[REG_RATE_LIMIT] = self.rate_limit | (self.rate_shift << 16)
        return words


DEFAULTS = Config()

# ------------------------------------------------------------------------------
# NPUSCH pilot sequences
# ------------------------------------------------------------------------------

RADIO_FRAME_SLOTS = 20


def cell_fields(word):
    # CELLk: cell identity, base sequence, Delta_ss and group hopping
    return word & 0x1FF, (word >> 16) & 0x1F, (word >> 24) & 0x1F, (word >> 31) & 1


def cell_word(cell_id, base=None, delta=0, hopping=False):
    base = cell_id % DMRS_SEQUENCES if base is None else base
    return cell_id | (base << 16) | (delta << 24) | (int(hopping) << 31)


def sequence_index(word, slot_number):
    # TS 36.211 sections 10.1.4.1.2 and 10.1.4.1.3 for 12 tones
    cell_id, base, delta, hopping = cell_fields(word)
    if not hopping:
        return base
    c = gold_sequence(cell_id // 30, 8 * RADIO_FRAME_SLOTS)
    f_gh = sum(c[8 * slot_number + i] << i for i in range(8)) % 30
    f_ss = (cell_id + delta) % 30
    return (f_gh + f_ss) % 30


def dmrs_points(sequence):
    # sqrt(2) d(t) = sqrt(2) exp(j phi pi / 4) as (I, Q), components +1 or -1
    points = []
    for phi in (int(value) for value in DMRS_PHI[sequence].split()):
        points.append((1 if abs(phi) == 1 else -1, 1 if phi > 0 else -1))
    return tuple(points)

# ------------------------------------------------------------------------------
# Fixed-point helpers
# ------------------------------------------------------------------------------


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def saturate_signed(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_unsigned16(value):
    return value & 0xFFFF


def reference_angle(x, y):
    # The estimator's arctan of (0, 0) is taken as angle 0
    if x == 0 and y == 0:
        return 0
    return wrap16(int(round(math.atan2(y, x) / UNIT_RADIANS)))


def magnitude(i_value, q_value):
    a = min(abs(i_value), (1 << 30) - 1)
    b = min(abs(q_value), (1 << 30) - 1)
    return max(a, b) + (min(a, b) >> 1)


GOLD_OFFSET = 1600
MAX_REPETITIONS = 128


def gold_sequence(c_init, length):
    # TS 36.211 section 7.2, both shift registers stepped one bit at a time
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(GOLD_OFFSET + length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


@functools.lru_cache(maxsize=None)
def hop_offsets(cell_id):
    # TS 36.211 section 10.1.6.1: repetition t >= 1 starts at (n_init + f(t)) mod 12, repetition 0 at n_init
    c = gold_sequence(cell_id, 10 * MAX_REPETITIONS)
    offsets = [0]
    f = 0
    for t in range(MAX_REPETITIONS):
        value = sum(c[10 * t + 1 + k] << k for k in range(9))
        f = (f + value % 11 + 1) % 12
        if t >= 1:
            offsets.append(f)
    return tuple(offsets)


def hop_tones(u, offset):
    n0 = (u + offset) % 12
    n1 = n0 + 1 if n0 % 2 == 0 else n0 - 1
    n2 = n1 + 6 if n1 < 6 else n1 - 6
    n3 = n2 + 1 if n2 % 2 == 0 else n2 - 1
    return n0, n1, n2, n3


def estimate(words, angle_offsets=(0, 0, 0, 0)):
    # The angle of (0, 0) is exactly 0, so no arctan error applies to it
    angles = [wrap16(reference_angle(i, q) + (offset if (i, q) != (0, 0) else 0))
              for (i, q), offset in zip(words, angle_offsets)]
    d1 = wrap16(angles[0] - angles[1])
    t1 = d1 >> 1
    d6 = wrap16(angles[2] - angles[3])
    error = wrap16(d6 - 12 * t1)
    ta = wrap16(t1 + ((error * 5461) >> 16))
    freq = wrap16(angles[0] - t1)
    return ta, freq, error


def circular_distance(a, b):
    return abs(wrap16(a - b))

# ------------------------------------------------------------------------------
# Tone beats
# ------------------------------------------------------------------------------


def nprach_user(carrier, first, symbol, tone):
    return (carrier << 14) | (first << 12) | (symbol << 6) | tone


def npusch_user(carrier, symbol, tone):
    return (carrier << 14) | (1 << 13) | (symbol << 6) | tone


def pack_tone(sample):
    # sample: two antennas of (I, Q)
    word = 0
    for antenna in range(2):
        word |= (sample[antenna][0] & 0xFFFF) << (32 * antenna)
        word |= (sample[antenna][1] & 0xFFFF) << (32 * antenna + 16)
    return word


def unpack_tone(word):
    values = []
    for lane in range(4):
        v = (word >> (16 * lane)) & 0xFFFF
        values.append(v - 0x10000 if v & 0x8000 else v)
    return ((values[0], values[1]), (values[2], values[3]))


def quantize(samples):
    real = np.clip(np.round(samples.real), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(samples.imag), -32768, 32767).astype(np.int64)
    return real, imag

# ------------------------------------------------------------------------------
# Detection path
# ------------------------------------------------------------------------------


@dataclass
class Detection:
    carrier: int
    candidate: int
    ta: int
    freq: int
    score: int
    score16: int
    words: list
    empty_class: bool


class Detector:
    def __init__(self, config):
        self.config = config
        self.synced = [False] * CARRIERS
        self.repetition = [0] * CARRIERS
        self.reps_code = [0] * CARRIERS
        self.cell_id = [0] * CARRIERS
        self.groups = np.zeros((CARRIERS, 4, NPRACH_TONES, 2, 2), dtype=np.int64)
        self.words = np.zeros((CARRIERS, CANDIDATES, 4, 2), dtype=np.int64)
        self.scores = np.zeros((CARRIERS, CANDIDATES), dtype=np.int64)
        self.passes = 0
        self.detections = []
        self.saturated_words = 0

    def core_reset(self, config):
        # Memories keep their contents, the schedule restarts
        self.config = config
        self.synced = [False] * CARRIERS
        self.repetition = [0] * CARRIERS

    def beat(self, user, data):
        carrier = (user >> 14) & 3
        if (user >> 13) & 1:
            return
        first = (user >> 12) & 1
        symbol = (user >> 6) & 31
        tone = user & 63
        if tone >= NPRACH_TONES or symbol >= NPRACH_SYMBOLS:
            return
        if not (self.config.enable >> carrier) & 1:
            return
        if first and symbol == 0 and tone == 0:
            self.synced[carrier] = True
            self.repetition[carrier] = 0
            self.reps_code[carrier] = self.config.reps_code(carrier)
            self.cell_id[carrier] = self.config.cell_id(carrier)
        if not self.synced[carrier]:
            return

        # five-symbol group sum
        group = symbol // 5
        sample = unpack_tone(data)
        for antenna in range(2):
            for part in range(2):
                scaled = sample[antenna][part] >> 3
                if symbol % 5 == 0:
                    self.groups[carrier, group, tone, antenna, part] = scaled
                else:
                    total = int(self.groups[carrier, group, tone, antenna, part]) + scaled
                    self.groups[carrier, group, tone, antenna, part] = saturate_signed(total, 16)

        if symbol == NPRACH_SYMBOLS - 1 and tone == NPRACH_TONES - 1:
            repetition = self.repetition[carrier]
            last = repetition == (1 << self.reps_code[carrier]) - 1
            self.run_pass(carrier, repetition, repetition == 0, last)
            self.repetition[carrier] += 1
            if last:
                self.synced[carrier] = False

    def run_pass(self, carrier, repetition, first, last):
        self.passes += 1
        hits = []
        offset = hop_offsets(self.cell_id[carrier])[repetition]
        for candidate in range(CANDIDATES):
            band, u = divmod(candidate, 12)
            hop = hop_tones(u, offset)
            products = [None] * 4
            increment = 0
            for g in range(3):
                tone0 = 12 * band + hop[g]
                tone1 = 12 * band + hop[g + 1]
                p_i = 0
                p_q = 0
                for antenna in range(2):
                    y0_i, y0_q = (int(v) for v in self.groups[carrier, g, tone0, antenna])
                    y1_i, y1_q = (int(v) for v in self.groups[carrier, g + 1, tone1, antenna])
                    p_i += y1_i * y0_i + y1_q * y0_q
                    p_q += y1_q * y0_i - y1_i * y0_q
                p_i >>= 7
                p_q >>= 7
                products[HOP_CLASS[hop[g + 1] - hop[g]]] = (p_i, p_q)
                increment += magnitude(p_i, p_q)
            increment = saturate_unsigned(increment, 32)

            # class words and candidate entry
            for index in range(4):
                product = products[index] if products[index] is not None else (0, 0)
                for part in range(2):
                    if first:
                        value = product[part]
                    else:
                        value = int(self.words[carrier, candidate, index, part]) + product[part]
                    if value != saturate_signed(value, 32):
                        self.saturated_words += 1
                    self.words[carrier, candidate, index, part] = saturate_signed(value, 32)
            if first:
                score = increment
            else:
                score = saturate_unsigned(int(self.scores[carrier, candidate]) + increment, 32)
            self.scores[carrier, candidate] = score
            if last and score >= self.config.threshold:
                hits.append(candidate)

        for candidate in hits:
            words = [tuple(int(v) for v in self.words[carrier, candidate, index]) for index in range(4)]
            ta, freq, _ = estimate(words)
            score = int(self.scores[carrier, candidate])
            self.detections.append(Detection(carrier, candidate, ta, freq, score, min(score >> 8, 0xFFFF),
                                             words, any(word == (0, 0) for word in words)))

# ------------------------------------------------------------------------------
# Msg3 path
# ------------------------------------------------------------------------------


@dataclass
class Msg3Result:
    carrier: int
    code: int
    fw_start: int
    fw_final: int
    rescore: int
    signs: list
    margin_degrees: float
    residuals: list
    llrs: list = field(default_factory=list)
    trace: list = field(default_factory=list)


def sine_cosine(phase):
    # Sampled at the middle of each of the 1024 steps of a turn
    index = (phase & 0xFFFF) >> 6
    angle = 2.0 * math.pi * (index + 0.5) / 1024.0
    return int(round(2047 * math.sin(angle))), int(round(2047 * math.cos(angle)))


def derotate(sample, theta):
    # Data tone times exp(-j theta), shifted right by 11 and saturated to 16 bits
    sine, cosine = sine_cosine(theta)
    i_value = int(sample.real)
    q_value = int(sample.imag)
    return (saturate_signed((i_value * cosine + q_value * sine) >> 11, 16),
            saturate_signed((q_value * cosine - i_value * sine) >> 11, 16))


def combine(channel, derotated):
    z_i = 0
    z_q = 0
    for h, (y_i, y_q) in zip(channel, derotated):
        h_i = int(h.real)
        h_q = int(h.imag)
        z_i += h_i * y_i + h_q * y_q
        z_q += h_i * y_q - h_q * y_i
    return z_i, z_q


# Transform decoding in fixed point, 12 = 3 x 4 without twiddles: tone k sits
# in row k mod 3 of the 4-point stage, as its term (-k) mod 4
SCALED_LIMIT = 2047
ROOT3_HALF = 887
ROOT3_SHIFT = 10
LLR_SHIFT = 2


def scale_tone(value, shift):
    rounded = (value + (1 << (shift - 1))) >> shift if shift else value
    return max(-SCALED_LIMIT, min(SCALED_LIMIT, rounded))


def rotate_quarter(value, turns):
    # value times j^turns, value as (I, Q)
    i_value, q_value = value
    for _ in range(turns % 4):
        i_value, q_value = -q_value, i_value
    return i_value, q_value


def slot_exponent(channel):
    # e = 2 L - 1, where L is the smallest number for which every component
    # of both estimates lies in -2^L to 2^L - 1
    span = 0
    for h in channel:
        for part in (int(h.real), int(h.imag)):
            span |= part if part >= 0 else -part - 1
    length = span.bit_length()
    return 2 * length - 1 if length else 0


def llr_of(value, shift):
    # sat8 of the decoded value shifted right by shift, or left where shift is negative
    return saturate_signed(value >> shift if shift >= 0 else value << -shift, 8)


def deprecode(combined, channel, shift):
    # combined holds the 12 tones z(k) of one data symbol as (I, Q), scaled by
    # the slot's exponent ahead of the transform and by DEMAP.shift after it;
    # the result is the LLR pair of x(0) to x(11)
    exponent = slot_exponent(channel)
    scaled = [(scale_tone(z_i, exponent), scale_tone(z_q, exponent)) for z_i, z_q in combined]
    final_shift = shift + LLR_SHIFT - exponent
    rows = [[(0, 0)] * 4 for _ in range(3)]
    for k, value in enumerate(scaled):
        row = k % 3
        term = (-k) % 4
        for column in range(4):
            i_value, q_value = rotate_quarter(value, column * term)
            rows[row][column] = (rows[row][column][0] + i_value, rows[row][column][1] + q_value)
    llrs = []
    for i in range(SLOT_TONES):
        a0, a1, a2 = (rows[row][i % 4] for row in range(3))
        total = (a1[0] + a2[0], a1[1] + a2[1])
        difference = (a1[0] - a2[0], a1[1] - a2[1])
        if i % 3 == 0:
            x = (a0[0] + total[0], a0[1] + total[1])
        else:
            middle = (a0[0] - (total[0] >> 1), a0[1] - (total[1] >> 1))
            product = ((ROOT3_HALF * difference[0]) >> ROOT3_SHIFT, (ROOT3_HALF * difference[1]) >> ROOT3_SHIFT)
            turned = rotate_quarter(product, 1 if i % 3 == 1 else 3)
            x = (middle[0] + turned[0], middle[1] + turned[1])
        llrs.extend(llr_of(part, final_shift) for part in x)
    return llrs


def precode(values):
    # Transform precoding of one SC-FDMA symbol, TS 36.211 section 5.3.3
    return np.fft.fft(np.asarray(values, dtype=complex)) / math.sqrt(SLOT_TONES)


def unprecode(values):
    return np.fft.ifft(np.asarray(values, dtype=complex)) * math.sqrt(SLOT_TONES)


def channel_estimate(pilot, theta_p, tw, sequence=0):
    # Fixed-point DMRS correlation of one antenna: each tone is multiplied by
    # exp(-j theta) sqrt(2) conj(d), a factor of 13-bit components, and the
    # product is shifted right by 11 before the sum
    total_i = 0
    total_q = 0
    points = dmrs_points(sequence)
    for t in range(SLOT_TONES):
        sine, cosine = sine_cosine(theta_p + tw * t)
        d_i, d_q = points[t]
        factor_cos = cosine * d_i - sine * d_q
        factor_sin = sine * d_i + cosine * d_q
        p_i = int(pilot[t].real)
        p_q = int(pilot[t].imag)
        total_i += (p_i * factor_cos + p_q * factor_sin) >> 11
        total_q += (p_q * factor_cos - p_i * factor_sin) >> 11
    return complex(total_i >> 9, total_q >> 9)


# Rate tracking of the final revision: the frequency word and the pilot phase
# carry 8 fraction bits, and the rate counts 1/256 of a frequency unit per slot
FRACTION_BITS = 8
WORD_MASK = (1 << (16 + FRACTION_BITS)) - 1
RATE_LIMIT_MASK = 0x7FFF
RATE_SHIFT_MAX = 8
QUADRATIC_FACTOR = 2341
QUADRATIC_SHIFT = 23


def quadratic_terms(rate):
    # rate d^2 / 3584 for d^2 = 1, 4 and 9, with 1/3584 taken as 2341 / 2^23
    product = rate * QUADRATIC_FACTOR
    return tuple((k * product + (1 << (QUADRATIC_SHIFT - 1))) >> QUADRATIC_SHIFT for k in (1, 4, 9))


class FrequencyLoop:
    def __init__(self, fw, loop_shift, rate_limit=None, rate_shift=3):
        self.loop_shift = loop_shift
        self.tracking = rate_limit is not None
        self.limit = (rate_limit or 0) & RATE_LIMIT_MASK
        # Beyond 8 the step would floor a fraction of delta and bias the rate,
        # so shift fields 9 to 15 act as 8
        self.rate_shift = min(rate_shift & 0xF, RATE_SHIFT_MAX)
        self.frequency = (fw & 0xFFFF) << FRACTION_BITS
        self.theta = ((3 * fw) & 0xFFFF) << FRACTION_BITS
        self.rate = 0
        self.delta = 0
        self.quadratic = (0, 0, 0)

    def fw(self):
        return wrap16(self.frequency >> FRACTION_BITS)

    def pilot_phase(self):
        return wrap16(self.theta >> FRACTION_BITS)

    def data_phase(self, fw, distance):
        return fw * distance + self.quadratic[(1, 2, 3).index(abs(distance))]

    def correct(self, r):
        step = (r >> 3) + (r >> 6) + (r >> 9)
        self.delta = wrap16(step) >> self.loop_shift
        self.frequency = (self.frequency + (self.delta << FRACTION_BITS)) & WORD_MASK

    def advance(self, last):
        # The rate of slot n + 1 comes from slot n's correction. The last slot
        # keeps its corrected word, which the end report carries.
        if self.tracking:
            step = (self.delta << FRACTION_BITS) >> self.rate_shift
            self.rate = max(-self.limit, min(self.limit, self.rate + step))
        if last:
            return
        corrected = self.frequency
        self.theta = (self.theta + 7 * corrected + ((7 * self.rate) >> 1)) & WORD_MASK
        self.frequency = (corrected + self.rate) & WORD_MASK
        self.quadratic = quadratic_terms(self.rate)


class Demodulator:
    def __init__(self, config, rate_limit=None, rate_shift=3):
        self.config = config
        self.rate_limit = rate_limit
        self.rate_shift = rate_shift

    def run(self, carrier, freq, ta, score16, slots, variant=None, sequences=None):
        fw = (freq * 3344) >> 16
        tw = wrap16(4 * ta)
        loop = FrequencyLoop(fw, self.config.loop_shift, self.rate_limit, self.rate_shift)
        fw_start = fw
        previous = None
        signs = []
        llrs = []
        residuals = []
        trace = []
        worst_margin = 90.0
        code = None
        theta_last = loop.pilot_phase()
        for slot_index, slot in enumerate(slots):
            theta_p = loop.pilot_phase()
            sequence = sequences[slot_index] if sequences else 0
            channel = [channel_estimate(slot[PILOT_SYMBOL, :, a], theta_p, tw, sequence) for a in range(2)]
            if slot_index == 0:
                pilot_magnitude = sum(magnitude(int(h.real), int(h.imag)) for h in channel)
                rescore = min(0xFFFF, (score16 >> 1) + (pilot_magnitude >> 1))
                if (score16 >> 1) >= self.config.pilot_threshold:
                    code = 0
                elif pilot_magnitude == 0:
                    code = 1
                else:
                    code = None
                if code != 0:
                    return Msg3Result(carrier, code, fw, fw, rescore, [], 0.0, [])
            fw = loop.fw()
            r = 0
            if previous is not None:
                residual = sum(channel[a] * np.conj(previous[a]) for a in range(2))
                r = reference_angle(residual.real, residual.imag)
                residuals.append((wrap16(theta_p - theta_last), r))
            loop.correct(r)
            fw_new = loop.fw()
            for s in DATA_SYMBOLS:
                # Variants that a test must tell apart: the correction applied
                # from the next slot, or only to the symbols after the pilot
                fw_data = fw_new
                if variant == "next_slot" or (variant == "after_pilot" and s < PILOT_SYMBOL):
                    fw_data = fw
                combined = []
                fixed_combined = []
                for t in range(SLOT_TONES):
                    theta = theta_p + loop.data_phase(fw_data, s - PILOT_SYMBOL) + tw * t
                    derotated = slot[s, t, :] * np.exp(-1j * UNIT_RADIANS * theta)
                    combined.append(np.conj(channel[0]) * derotated[0] + np.conj(channel[1]) * derotated[1])
                    fixed = [derotate(slot[s, t, a], theta) for a in range(2)]
                    fixed_combined.append(combine(channel, fixed))
                llrs.extend(deprecode(fixed_combined, channel, self.config.demap_shift))
                for symbol in unprecode(combined):
                    signs.append(1 if symbol.real < 0 else 0)
                    signs.append(1 if symbol.imag < 0 else 0)
                    angle = math.degrees(math.atan2(symbol.imag, symbol.real)) % 90.0
                    worst_margin = min(worst_margin, angle, 90.0 - angle)
            loop.advance(slot_index == len(slots) - 1)
            trace.append((r, fw_new, loop.rate))
            theta_last = theta_p
            previous = channel
        return Msg3Result(carrier, code, fw_start, fw_new, rescore, signs, worst_margin, residuals, llrs, trace)

# ------------------------------------------------------------------------------
# Transmitters
# ------------------------------------------------------------------------------


@dataclass
class User:
    carrier: int
    candidate: int
    ta: int
    freq: int
    amplitude: float
    gains: tuple = (1.0, 0.8)
    phase: float = 0.0
    wideband: bool = False
    bits: list = field(default_factory=list)
    step: float = 0.0
    drift: float = 0.0
    cell: int = None


def nprach_repetition(carrier, repetition, first, users, noise, rng, cell=0):
    # A user without a cell of its own hops with the given cell identity
    signal = np.zeros((NPRACH_SYMBOLS, NPRACH_TONES, 2), dtype=complex)
    for user in users:
        band, u = divmod(user.candidate, 12)
        hop = hop_tones(u, hop_offsets(cell if user.cell is None else user.cell)[repetition])
        for symbol in range(NPRACH_SYMBOLS):
            if user.wideband:
                tones = range(12 * band, 12 * band + 12)
                time = symbol
            else:
                tones = [12 * band + hop[symbol // 5]]
                time = NPRACH_SYMBOLS * repetition + symbol
            for tone in tones:
                phase = UNIT_RADIANS * (user.ta * tone + user.freq * time / 5.0) + user.phase
                for antenna in range(2):
                    signal[symbol, tone, antenna] += user.amplitude * user.gains[antenna] * np.exp(1j * phase)
    if noise > 0:
        signal += rng.normal(0.0, noise, signal.shape) + 1j * rng.normal(0.0, noise, signal.shape)
    real, imag = quantize(signal)
    beats = []
    for symbol in range(NPRACH_SYMBOLS):
        for tone in range(NPRACH_TONES):
            sample = [(int(real[symbol, tone, a]), int(imag[symbol, tone, a])) for a in range(2)]
            beats.append((nprach_user(carrier, first, symbol, tone), pack_tone(sample)))
    return beats


def qpsk(bit0, bit1):
    return complex(1 - 2 * bit0, 1 - 2 * bit1) / math.sqrt(2.0)


def npusch_slot(carrier, user, slot_index, bits, noise, rng, silent=False, sequence=0):
    signal = np.zeros((SLOT_SYMBOLS, SLOT_TONES, 2), dtype=complex)
    phi = [int(value) for value in DMRS_PHI[sequence].split()]
    if not silent:
        frequency = user.freq * 3344.0 / 65536.0
        position = 0
        for symbol in range(SLOT_SYMBOLS):
            if symbol == PILOT_SYMBOL:
                values = [np.exp(1j * math.pi * phi[tone] / 4.0) for tone in range(SLOT_TONES)]
            else:
                values = precode([qpsk(bits[position + 2 * i], bits[position + 2 * i + 1])
                                  for i in range(SLOT_TONES)])
                position += 2 * SLOT_TONES
            for tone in range(SLOT_TONES):
                value = values[tone]
                # The frequency rises by step from the second slot on, and by
                # drift in every slot
                time = SLOT_SYMBOLS * slot_index + symbol
                phase = UNIT_RADIANS * (frequency * time + user.step * max(0, time - SLOT_SYMBOLS + 1) +
                                        user.drift * time * time / (2 * SLOT_SYMBOLS) + 4 * user.ta * tone)
                phase += user.phase + 0.7
                for antenna in range(2):
                    signal[symbol, tone, antenna] = user.amplitude * user.gains[antenna] * value * np.exp(1j * phase)
        if noise > 0:
            signal += rng.normal(0.0, noise, signal.shape) + 1j * rng.normal(0.0, noise, signal.shape)
    real, imag = quantize(signal)
    received = real + 1j * imag
    beats = []
    for symbol in range(SLOT_SYMBOLS):
        for tone in range(SLOT_TONES):
            sample = [(int(real[symbol, tone, a]), int(imag[symbol, tone, a])) for a in range(2)]
            beats.append((npusch_user(carrier, symbol, tone), pack_tone(sample)))
    return beats, received


def designed_slot(carrier, pilots, directions, amplitudes, bits):
    # Pilot tones as given, and each data symbol x(i) a QPSK symbol
    # (1 - 2 b0) + j (1 - 2 b1) times its amplitude, precoded, and each tone
    # turned to the direction of each antenna
    beats = []
    position = 0
    for symbol in range(SLOT_SYMBOLS):
        if symbol != PILOT_SYMBOL:
            values = precode([complex(1 - 2 * bits[position + 2 * i], 1 - 2 * bits[position + 2 * i + 1]) *
                              amplitudes[position // 2 + i] for i in range(SLOT_TONES)])
            position += 2 * SLOT_TONES
        for tone in range(SLOT_TONES):
            if symbol == PILOT_SYMBOL:
                sample = [(int(pilots[tone][a].real), int(pilots[tone][a].imag)) for a in range(2)]
            else:
                value = values[tone]
                sample = []
                for antenna in range(2):
                    rotated = value * directions[antenna]
                    sample.append((int(np.clip(np.round(rotated.real), -32767, 32767)),
                                   int(np.clip(np.round(rotated.imag), -32767, 32767))))
            beats.append((npusch_user(carrier, symbol, tone), pack_tone(sample)))
    return beats


def pilot_row(channel, sequence=0):
    # Pilot of one antenna whose estimate at theta 0 comes near the given channel
    scale = 512.0 / (2 * SLOT_TONES) * 2048.0 / 2047.0
    row = []
    for d_i, d_q in dmrs_points(sequence):
        value = channel * complex(d_i, d_q) * scale
        row.append(complex(int(np.clip(np.round(value.real), -32767, 32767)),
                           int(np.clip(np.round(value.imag), -32767, 32767))))
    return row


def fit_last_tone(row, theta_p, tw, target, sequence=0):
    # Moves the last pilot tone so that the estimate equals target exactly, or
    # returns None. The sum is aimed at the middle of the target's step of 512.
    points = dmrs_points(sequence)
    sine, cosine = sine_cosine(theta_p + tw * (SLOT_TONES - 1))
    d_i, d_q = points[SLOT_TONES - 1]
    factor_cos = cosine * d_i - sine * d_q
    factor_sin = sine * d_i + cosine * d_q
    total_i = 0
    total_q = 0
    for t in range(SLOT_TONES - 1):
        sine_t, cosine_t = sine_cosine(theta_p + tw * t)
        e_i, e_q = points[t]
        f_cos = cosine_t * e_i - sine_t * e_q
        f_sin = sine_t * e_i + cosine_t * e_q
        total_i += (int(row[t].real) * f_cos + int(row[t].imag) * f_sin) >> 11
        total_q += (int(row[t].imag) * f_cos - int(row[t].real) * f_sin) >> 11
    want_i = (512 * int(target.real) + 256 - total_i) * 2048
    want_q = (512 * int(target.imag) + 256 - total_q) * 2048
    norm = factor_cos * factor_cos + factor_sin * factor_sin
    base_i = round((want_i * factor_cos - want_q * factor_sin) / norm)
    base_q = round((want_i * factor_sin + want_q * factor_cos) / norm)
    for step_i in (0, 1, -1, 2, -2):
        for step_q in (0, 1, -1, 2, -2):
            p_i = base_i + step_i
            p_q = base_q + step_q
            if max(abs(p_i), abs(p_q)) > 32767:
                continue
            trial = row[:-1] + [complex(p_i, p_q)]
            if channel_estimate(trial, theta_p, tw, sequence) == target:
                return trial
    return None


def slot_bits_order(bits):
    # Per beat: four tones, LLR0 then LLR1 of each, sign bit 1 for a negative LLR
    masks = []
    for beat in range(BEATS_PER_SLOT):
        mask = 0
        for k in range(8):
            mask |= bits[8 * beat + k] << k
        masks.append(mask)
    return masks


def interleave(streams):
    merged = []
    positions = [0] * len(streams)
    while any(positions[i] < len(s) for i, s in enumerate(streams)):
        for i, stream in enumerate(streams):
            if positions[i] < len(stream):
                merged.append(stream[positions[i]])
                positions[i] += 1
    return merged


def shuffle_streams(streams, rng):
    # Beats of the streams mixed at random, each stream kept in its own order
    owners = [i for i, stream in enumerate(streams) for _ in stream]
    rng.shuffle(owners)
    positions = [0] * len(streams)
    merged = []
    for owner in owners:
        merged.append(streams[owner][positions[owner]])
        positions[owner] += 1
    return merged


def spread(base, inserts):
    # Distribute the insert blocks evenly through the base stream
    if not inserts:
        return list(base)
    merged = []
    step = max(1, len(base) // (len(inserts) + 1))
    if step < SLOT_SPACING:
        raise ValueError(f"slots spread {step} beats apart")
    position = 0
    for block in inserts:
        merged.extend(base[position:position + step])
        position += step
        merged.extend(block)
    merged.extend(base[position:])
    return merged

# ------------------------------------------------------------------------------
# Script operations, shared with the testbench
# ------------------------------------------------------------------------------

OP_END = 0x00
OP_RING_WRITE = 0x01
OP_RING_READ = 0x02
OP_COMMIT = 0x03
OP_TONES = 0x04
OP_WAIT_TONES = 0x05
OP_WAIT_DETECTIONS = 0x06
OP_PLACE = 0x07
OP_COMMAND = 0x08
OP_WAIT_MSG3 = 0x09
OP_WAIT_CYCLES = 0x0A
OP_LLR_READY = 0x0B
OP_RPT_READY = 0x0C
OP_EXPECT_STATUS = 0x0D
OP_FIGURES = 0x0E
OP_LOOP_CHECK = 0x0F
OP_EXPECT_REPORTS = 0x10
OP_EXPECT_PASSES = 0x11
OP_COMMAND_BLOCKED = 0x12
OP_WAIT_COMMANDS = 0x13
OP_EXPIRY = 0x14
OP_WAIT_QUIET = 0x15
OP_RING_FOREIGN = 0x17
OP_RING_STATUS = 0x18
OP_RING_CUT = 0x19
OP_LOOP_BOUND = 0x1A
OP_WAIT_DROPS = 0x1B
OP_TONE_WAIT = 0x1C
OP_LLR_UNDEFINED = 0x1D
OP_STOP = 0xFF

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2

PACE_BURST = 0
PACE_RANDOM = 1

SEGMENT_CLEAR_FIRST = 1

COMMAND_PLACE = 1
REASON_UNKNOWN = 1
REASON_BUSY = 2
REASON_OPCODE = 3
REASON_CARRIER = 4

DETECTION_EMPTY_CLASS = 2

# Slot starts of one carrier must be this far apart for the demodulator to keep up
SLOT_SPACING = 700

# Cell identities of the test carriers, all with f(1) = 6, so that every candidate of a
# two-repetition occasion touches both middle hop classes
TEST_CELLS = (13, 326, 170, 487)

# ------------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, config=DEFAULTS, rate_tracking=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.config = config
        self.rate_tracking = rate_tracking
        self.detector = Detector(config)
        self.beats = []
        self.segments = []
        self.ops = []
        self.detections = []
        self.msg3 = []
        self.masks = []
        self.placed_detections = set()
        self.truth = []
        self.table = [None] * TABLE_ENTRIES
        self.drops = 0
        self.new_detections = []
        self.llr_values = 0
        self.llr_unsaturated = 0

    # model state
    def model_reset(self, config):
        self.config = config
        self.detector.core_reset(config)
        self.table = [None] * TABLE_ENTRIES

    def expire_unplaced(self):
        for index, entry in enumerate(self.table):
            if entry is not None and entry not in self.placed_detections:
                self.table[index] = None

    # operations
    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a, b, c))

    def end_phase(self):
        self.op(OP_END)

    def ring_write(self, register, value):
        self.op(OP_RING_WRITE, register, value)

    def ring_read(self, register, value, mask=0xFFFFFFFF):
        self.op(OP_RING_READ, register, value, mask)

    def configure(self, config, clear_stats=False, commit=True, check=True):
        for register, value in config.registers(self.rate_tracking).items():
            if register == REG_CTRL and clear_stats:
                value |= 1 << 8
            self.ring_write(register, value)
        if check:
            self.read_config(config)
        if commit:
            self.op(OP_COMMIT)
            self.model_reset_config(config)
            self.op(OP_EXPIRY, config.expiry)

    def model_reset_config(self, config):
        self.config = config
        self.detector.config = config

    def read_config(self, config):
        for register, value in config.registers(self.rate_tracking).items():
            mask = 0xF if register == REG_CTRL else 0xFFFFFFFF
            if register == REG_REPS:
                mask = 0xFFF
            if register == REG_LOOP:
                mask = 0xFFFF0F0F
            if register == REG_RATE_LIMIT:
                mask = 0x000F7FFF
            if register in REG_CELL:
                mask = 0xFFFFFFFF
                value &= CELL_MASK
            self.ring_read(register, value, mask)

    # tone segments
    def tones(self, beats, pacing=PACE_RANDOM, repeat=1):
        start = len(self.beats)
        self.beats.extend(beats)
        return self.play(start, len(beats), pacing, repeat)

    def play(self, start, count, pacing=PACE_RANDOM, repeat=1, flags=0):
        self.segments.append((start, count, repeat, flags))
        before_expected = len(self.new_detections)
        for k in range(repeat):
            for user, data in self.beats[start:start + count]:
                if (k > 0 or flags & SEGMENT_CLEAR_FIRST) and not (user >> 13) & 1:
                    user &= ~(1 << 12)
                found = len(self.detector.detections)
                self.detector.beat(user, data)
                for detection in self.detector.detections[found:]:
                    self.expect_detection(detection)
                self.msg3_beat(user, data)
        self.op(OP_TONES, len(self.segments) - 1, pacing)
        return self.new_detections[before_expected:]

    def expect_detection(self, detection):
        # The lowest free entry takes the detection, a full table drops it
        if None not in self.table:
            self.drops += 1
            return
        flags = DETECTION_EMPTY_CLASS if detection.empty_class else 0
        self.detections.append(dict(segment=len(self.segments) - 1, flags=flags, detection=detection))
        index = len(self.detections) - 1
        self.table[self.table.index(None)] = index
        self.new_detections.append(index)

    def wait_detections(self, timeout=200000):
        self.op(OP_WAIT_DETECTIONS, 0, 0, timeout)

    # Msg3 context model
    def msg3_beat(self, user, data):
        if not (user >> 13) & 1:
            return
        carrier = (user >> 14) & 3
        symbol = (user >> 6) & 7
        tone = user & 15
        if symbol >= SLOT_SYMBOLS or tone >= SLOT_TONES:
            return
        if not (self.config.enable >> carrier) & 1:
            return
        for record in self.msg3:
            if record["carrier"] != carrier or record["done"]:
                continue
            if not record["started"]:
                if symbol == 0 and tone == 0:
                    record["started"] = True
                else:
                    continue
            if symbol == 0 and tone == 0:
                record["slots_seen"].append(np.zeros((SLOT_SYMBOLS, SLOT_TONES, 2), dtype=complex))
            sample = unpack_tone(data)
            slot = record["slots_seen"][-1]
            for antenna in range(2):
                slot[symbol, tone, antenna] = complex(sample[antenna][0], sample[antenna][1])
            if symbol == SLOT_SYMBOLS - 1 and tone == SLOT_TONES - 1 and len(record["slots_seen"]) == record["slots"]:
                self.finish_msg3(record)
            break

    def finish_msg3(self, record):
        record["done"] = True
        if record["detection"] in self.table:
            self.table[self.table.index(record["detection"])] = None
        detection = self.detections[record["detection"]]["detection"]
        demodulator = Demodulator(self.config, *record["rate"])
        index = self.msg3.index(record)
        sequences = [self.slot_sequence(index, slot) for slot in range(len(record["slots_seen"]))]
        record["sequences"] = sequences
        result = demodulator.run(record["carrier"], detection.freq, detection.ta, detection.score16,
                                 record["slots_seen"], sequences=sequences)
        record["result"] = result
        if result.code is None:
            raise ValueError(f"{self.name}: Msg3 outcome of detection {record['detection']} depends on the pilot scale")
        if result.code != record["code"]:
            raise ValueError(f"{self.name}: Msg3 code {result.code}, planned {record['code']}")
        if result.code == 0:
            if result.signs != record["bits"]:
                wrong = sum(1 for a, b in zip(result.signs, record["bits"]) if a != b)
                raise ValueError(f"{self.name}: model demodulates {wrong} wrong bits")
            if result.margin_degrees < 20.0:
                raise ValueError(f"{self.name}: phase margin {result.margin_degrees:.1f} degrees")
            for variant in record["wrong_variants"]:
                other = demodulator.run(record["carrier"], detection.freq, detection.ta, detection.score16,
                                        record["slots_seen"], variant, sequences)
                if other.signs == record["bits"]:
                    raise ValueError(f"{self.name}: the {variant} variant also demodulates every bit")
        record["shifts"] = (self.config.loop_shift << 4) | self.config.demap_shift
        self.llr_values += len(result.llrs)
        self.llr_unsaturated += sum(1 for value in result.llrs if -128 < value < 127)
        fixed_signs = [1 if value < 0 else 0 for value in result.llrs]
        if result.code == 0 and fixed_signs != record["bits"]:
            raise ValueError(f"{self.name}: fixed-point LLR signs differ from the transmitted bits")
        record["fw_final"] = self.fw_bound(record, result)
        record["rescore"] = result.rescore

    def fw_bound(self, record, result):
        # The final word is checked within FW_TOLERANCE, so the loop must keep every start error
        # of FREQ_TOLERANCE and every residual angle error of twice ATAN_ERROR inside it
        if result.code != 0:
            return result.fw_final
        start_error = (FREQ_TOLERANCE * 3344 >> 16) + 1
        rate_limit, rate_shift = record["rate"]
        worst = 0
        for start_offset in (-start_error, 0, start_error):
            for angle_offset in (-2 * ATAN_ERROR, 0, 2 * ATAN_ERROR):
                loop = FrequencyLoop(wrap16(result.fw_start + start_offset), self.config.loop_shift, rate_limit,
                                     rate_shift)
                theta_last = loop.pilot_phase()
                loop.advance(not result.residuals)
                for index, (model_advance, model_residual) in enumerate(result.residuals):
                    theta = loop.pilot_phase()
                    r = wrap16(model_residual + model_advance - wrap16(theta - theta_last) + angle_offset)
                    theta_last = theta
                    loop.correct(r)
                    loop.advance(index == len(result.residuals) - 1)
                worst = max(worst, circular_distance(loop.fw(), result.fw_final))
        if worst > FW_TOLERANCE:
            raise ValueError(f"{self.name}: final frequency word may move {worst} units")
        return result.fw_final

    def place(self, detection_index, user, slots, silent=False, nowait=False, wrong_variants=(), first_slot=0):
        detection = self.detections[detection_index]["detection"]
        code = 0 if (detection.score16 >> 1) >= self.config.pilot_threshold else 1
        if code == 0 and detection.empty_class and any(word != (0, 0) for word in detection.words):
            raise ValueError(f"{self.name}: Msg3 placed for a detection with an empty hop class")
        bits = [] if code else [int(b) for b in self.rng.integers(0, 2, 144 * slots)]
        record = dict(carrier=detection.carrier, detection=detection_index, reference=detection_index, slots=slots,
                      code=code, user=user,
                      bits=bits, silent=silent, started=False, done=False, slots_seen=[], fw_final=0,
                      next_slot=0, mask_start=len(self.masks), pilot_threshold=self.config.pilot_threshold,
                      rescore=0, wrong_variants=wrong_variants, rate=self.placement_rate(), first_slot=first_slot,
                      cell=self.config.cells[detection.carrier])
        self.msg3.append(record)
        for slot in range(slots if code == 0 else 0):
            self.masks.extend(slot_bits_order(bits[144 * slot:144 * (slot + 1)]))
        self.placed_detections.add(detection_index)
        self.op(OP_PLACE, len(self.msg3) - 1, 1 if nowait else 0)
        return len(self.msg3) - 1

    def placement_rate(self):
        # The context takes the active limit and shift when it loads
        if not self.rate_tracking:
            return None, 3
        return self.config.rate_limit, self.config.rate_shift

    def slot_sequence(self, index, slot):
        record = self.msg3[index]
        return sequence_index(record["cell"], (record["first_slot"] + slot) % RADIO_FRAME_SLOTS)

    def msg3_slot_beats(self, index, noise=40.0):
        record = self.msg3[index]
        slot = record["next_slot"]
        record["next_slot"] += 1
        bits = record["bits"][144 * slot:144 * (slot + 1)] if record["bits"] else [0] * 144
        beats, _ = npusch_slot(record["carrier"], record["user"], slot, bits, noise if not record["silent"] else 0.0,
                               self.rng, silent=record["silent"], sequence=self.slot_sequence(index, slot))
        return beats

    def designed_beats(self, index, pilots, directions, amplitudes):
        record = self.msg3[index]
        slot = record["next_slot"]
        record["next_slot"] += 1
        bits = record["bits"][144 * slot:144 * (slot + 1)]
        return designed_slot(record["carrier"], pilots, directions, amplitudes, bits)

    def idle_slot_beats(self, carrier, user=None, noise=40.0):
        bits = [int(b) for b in self.rng.integers(0, 2, 144)]
        if user is None:
            user = User(carrier, 0, 0, 0, 3000.0, phase=self.rng.uniform(0, 6.28))
        beats, _ = npusch_slot(carrier, user, 0, bits, noise, self.rng)
        return beats

    def slots(self, blocks, pacing=PACE_RANDOM, spacing=SLOT_SPACING):
        found = []
        for block in blocks:
            found += self.tones(block, pacing)
            self.op(OP_WAIT_TONES)
            self.op(OP_WAIT_CYCLES, spacing)
        return found

    def timed(self, events, pacing=PACE_BURST):
        # Operations at given cycles from now, tone blocks as (cycle, beats)
        now = 0
        for cycle, item in sorted(events, key=lambda event: event[0]):
            if cycle > now:
                self.op(OP_WAIT_CYCLES, cycle - now)
                now = cycle
            if isinstance(item, list):
                self.tones(item, pacing)
            else:
                self.op(*item)

    def wait_msg3(self, index, timeout=400000):
        self.op(OP_WAIT_MSG3, index, 0, timeout)

    def command(self, detection_index, reason, opcode=COMMAND_PLACE, carrier=None, generation_delta=0, slots=1,
                nowait=False):
        b = opcode | (generation_delta << 8) | ((slots - 1) << 16)
        if carrier is not None:
            b |= 0x10 | (carrier << 2)
        c = reason | (0x100 if nowait else 0)
        self.op(OP_COMMAND, detection_index, b, c)

    def raw_command(self, data, reason, nowait=False):
        self.op(OP_COMMAND, 0xFFFFFF, data, reason | (0x100 if nowait else 0))

    # occasions
    def occasion_beats(self, carrier, users, reps, noise=100.0, first=True):
        for user in users:
            self.truth.append((self.detector.passes, user))
        beats = []
        for repetition in range(reps):
            beats.extend(nprach_repetition(carrier, repetition, 1 if (first and repetition == 0) else 0, users,
                                           noise, self.rng, self.config.cell_id(carrier)))
        return beats

    # output files
    def write(self, folder, command):
        header = f"// generated by {command}, do not edit\n"
        stem = folder / self.name

        with open(f"{stem}_script.hex", "w") as handle:
            handle.write(header)
            for code, a, b, c in self.ops + [(OP_STOP, 0, 0, 0)]:
                handle.write(f"{code:02x}{a & 0xFFFFFF:06x}{b & 0xFFFFFFFF:08x}{c & 0xFFFFFFFF:08x}\n")

        with open(f"{stem}_tones.hex", "w") as handle:
            handle.write(header)
            handle.write(f"{len(self.beats):020x}\n")
            for user, data in self.beats:
                handle.write(f"{user:04x}{data:016x}\n")

        with open(f"{stem}_segments.hex", "w") as handle:
            handle.write(header)
            handle.write(f"{len(self.segments):024x}\n")
            for start, count, repeat, flags in self.segments:
                handle.write(f"{start:08x}{count:08x}{repeat:04x}{flags:04x}\n")

        with open(f"{stem}_detections.hex", "w") as handle:
            handle.write(header)
            handle.write(f"{len(self.detections):024x}\n")
            for entry in self.detections:
                d = entry["detection"]
                handle.write(f"{entry['segment']:02x}00{entry['flags']:02x}{d.carrier:02x}"
                             f"{d.candidate:02x}00{to_unsigned16(d.ta):04x}{to_unsigned16(d.freq):04x}"
                             f"{d.score16:04x}\n")

        with open(f"{stem}_msg3.hex", "w") as handle:
            handle.write(header)
            handle.write(f"{len(self.msg3):042x}\n")
            for record in self.msg3:
                handle.write(f"{record['first_slot']:02x}{record['cell']:08x}{record['reference']:04x}{record['slots']:02x}{record['code']:02x}"
                             f"{to_unsigned16(record['fw_final']):04x}{record['pilot_threshold']:04x}"
                             f"{record['mask_start']:08x}{record['carrier']:02x}{record['rescore']:04x}"
                             f"{record.get('shifts', 0):02x}\n")

        with open(f"{stem}_bits.hex", "w") as handle:
            handle.write(header)
            handle.write(f"{len(self.masks):08x}\n")
            for mask in self.masks:
                handle.write(f"{mask:02x}\n")

    # checks of the generated case against its own intent
    def check(self):
        for record in self.msg3:
            if not record["done"]:
                raise ValueError(f"{self.name}: Msg3 of detection {record['detection']} never completes")
        for entry in self.detections:
            d = entry["detection"]
            worst_ta = 0
            worst_freq = 0
            for pattern in range(81):
                offsets = []
                value = pattern
                for _ in range(4):
                    offsets.append((value % 3 - 1) * ATAN_ERROR)
                    value //= 3
                ta, freq, _ = estimate(d.words, offsets)
                worst_ta = max(worst_ta, circular_distance(ta, d.ta))
                worst_freq = max(worst_freq, circular_distance(freq, d.freq))
            if worst_ta > TA_TOLERANCE or worst_freq > FREQ_TOLERANCE:
                raise ValueError(f"{self.name}: carrier {d.carrier} candidate {d.candidate} is not robust "
                                 f"(ta {worst_ta}, freq {worst_freq})")
        # estimates against the transmitted offsets
        self.worst_truth = (0, 0)
        for entry in self.detections:
            d = entry["detection"]
            if any(word == (0, 0) for word in d.words):
                continue
            users = [u for _, u in self.truth if u.carrier == d.carrier and
                     (u.candidate == d.candidate or (u.wideband and u.candidate // 12 == d.candidate // 12))]
            # clipped full-scale tones move the estimate, so they are left out here
            users = [u for u in users if u.amplitude * max(abs(g) for g in u.gains) < 32767]
            if not users:
                continue
            errors = [(circular_distance(d.ta, u.ta), circular_distance(d.freq, u.freq)) for u in users]
            best = min(errors, key=lambda e: e[0] + e[1] / 10)
            if best[0] > 60 or best[1] > 500:
                raise ValueError(f"{self.name}: carrier {d.carrier} candidate {d.candidate} estimate off by {best}")
            self.worst_truth = (max(self.worst_truth[0], best[0]), max(self.worst_truth[1], best[1]))
        if self.detector.saturated_words:
            raise ValueError(f"{self.name}: {self.detector.saturated_words} hop-class words saturate")

# ------------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------------


def make_user(case, carrier, candidate, ta, freq, amplitude, wideband=False):
    gains = tuple(case.rng.uniform(0.6, 1.0) * np.exp(1j * case.rng.uniform(0, 2 * math.pi)) for _ in range(2))
    return User(carrier, candidate, ta, freq, amplitude, gains, case.rng.uniform(0, 2 * math.pi), wideband)


def find(case, indices, carrier, candidate):
    for index in indices:
        detection = case.detections[index]["detection"]
        if detection.carrier == carrier and detection.candidate == candidate:
            return index
    raise ValueError(f"{case.name}: carrier {carrier} candidate {candidate} is not detected")


def expect_candidates(case, indices, wanted):
    found = sorted((case.detections[i]["detection"].carrier, case.detections[i]["detection"].candidate)
                   for i in indices)
    if found != sorted(wanted):
        raise ValueError(f"{case.name}: detections {found}, planned {sorted(wanted)}")


def slot_block(case, carriers_records, carriers_idle=()):
    # One slot of every listed carrier, with the four pilot symbols back to back
    parts = []
    for carrier, record in carriers_records:
        beats = case.msg3_slot_beats(record) if record is not None else case.idle_slot_beats(carrier)
        parts.append(beats)
    for carrier in carriers_idle:
        parts.append(case.idle_slot_beats(carrier))
    return merge_slots(parts)


def merge_slots(parts):
    head = interleave([p[:36] for p in parts])
    pilots = [beat for p in parts for beat in p[36:48]]
    tail = interleave([p[48:] for p in parts])
    return head + pilots + tail


def build_workload():
    case = Case("workload", 101)
    config = Config(cells=TEST_CELLS, reps=(2, 2, 2, 2), demap_shift=13)
    case.ring_read(REG_ID, ID_VALUE)
    case.ring_read(REG_CAPS, 0x1040, 0xFFF0)
    case.op(OP_RING_FOREIGN)
    for register in REG_CELL:
        case.ring_read(register, 0)
    case.ring_write(REG_CELL[2], 0xFFFFFFFF)
    case.ring_read(REG_CELL[2], CELL_MASK)
    case.configure(config, clear_stats=True)
    case.op(OP_RING_STATUS, 0x06, 1, 2)
    case.op(OP_RING_STATUS, REG_ID, 0, 2)
    case.op(OP_RING_STATUS, REG_COMMIT, 1, 2)
    case.op(OP_RING_STATUS, REG_CELL[3] + 1, 1, 2)
    case.op(OP_RING_STATUS, REG_CELL[3] + 1, 0, 2)
    case.ring_read(REG_CELL[0], config.cells[0])
    case.op(OP_RING_CUT, REG_THRESH, 0x1234)
    case.ring_read(REG_THRESH, config.threshold)
    case.op(OP_LLR_READY, READY_RANDOM)
    case.op(OP_RPT_READY, READY_RANDOM)

    # first occasion on every carrier, repetitions ending together
    users = {
        0: [make_user(case, 0, 5, 700, 2500, 6000), make_user(case, 0, 30, -1500, -4000, 4500)],
        1: [make_user(case, 1, 17, 2600, 800, 5000)],
        2: [make_user(case, 2, 0, -300, -9000, 7000), make_user(case, 2, 47, 5200, 12000, 3500)],
        3: [make_user(case, 3, 22, 11000, -15000, 5000)],
    }
    streams = [case.occasion_beats(c, users[c], 4) for c in range(CARRIERS)]
    first = case.tones(interleave(streams))
    expect_candidates(case, first, [(0, 5), (0, 30), (1, 17), (2, 0), (2, 47), (3, 22)])
    case.wait_detections()

    # Msg3 on every carrier while the second occasion runs
    records = [
        case.place(find(case, first, 0, 5), users[0][0], 3),
        case.place(find(case, first, 1, 17), users[1][0], 4),
        case.place(find(case, first, 2, 0), users[2][0], 3),
        case.place(find(case, first, 3, 22), users[3][0], 2),
    ]
    blocks = []
    for slot in range(4):
        pairs = []
        for carrier, record in enumerate(records):
            active = slot < case.msg3[record]["slots"]
            pairs.append((carrier, record if active else None))
        blocks.append(slot_block(case, pairs))
    second_users = {
        0: [make_user(case, 0, 12, -4200, 3000, 5500), make_user(case, 0, 37, 2300, -2500, 5500)],
        1: [make_user(case, 1, 40, 900, -6500, 6000), make_user(case, 1, 4, -2800, 5200, 5000)],
        2: [],
        3: [make_user(case, 3, 9, -7000, 9500, 5000), make_user(case, 3, 28, 3600, -7200, 6000)],
    }
    streams = [case.occasion_beats(c, second_users[c], 4) for c in range(CARRIERS)]
    second = case.tones(spread(interleave(streams), blocks))
    expect_candidates(case, second, [(0, 12), (0, 37), (1, 40), (1, 4), (3, 9), (3, 28)])
    for record in records:
        case.wait_msg3(record)
    case.wait_detections()

    # second round of Msg3, the late one on carrier 0
    records = [
        case.place(find(case, first, 0, 30), users[0][1], 2),
        case.place(find(case, second, 1, 40), second_users[1][0], 2),
        case.place(find(case, second, 3, 9), second_users[3][0], 3),
    ]
    blocks = []
    for slot in range(3):
        pairs = [(0, records[0] if slot < 2 else None), (1, records[1] if slot < 2 else None), (2, None),
                 (3, records[2])]
        blocks.append(slot_block(case, pairs))
    case.slots(blocks)
    case.wait_msg3(records[0])
    last = case.place(find(case, second, 0, 12), second_users[0][0], 1)
    case.slots([slot_block(case, [(0, last), (2, None)])])
    for record in records[1:] + [last]:
        case.wait_msg3(record)

    # the loop under the tone port's worst orders: the four carriers' beats
    # one by one in carrier order, their pilots back to back, and mixed at random
    case.op(OP_LLR_READY, READY_HIGH)
    records = [
        case.place(find(case, second, 0, 37), second_users[0][1], 4),
        case.place(find(case, second, 1, 4), second_users[1][1], 4),
        case.place(find(case, first, 2, 47), users[2][1], 4),
        case.place(find(case, second, 3, 28), second_users[3][1], 4),
    ]
    blocks = []
    for slot in range(4):
        parts = [case.msg3_slot_beats(record) for record in records]
        if slot < 2:
            blocks.append(interleave(parts))
        elif slot == 2:
            blocks.append(merge_slots(parts))
        else:
            blocks.append(shuffle_streams(parts, case.rng))
    case.slots(blocks, PACE_BURST)
    for record in records:
        case.wait_msg3(record)
    case.op(OP_WAIT_TONES)
    case.op(OP_WAIT_QUIET, 2000)
    case.op(OP_EXPECT_PASSES, 32)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_LOOP_BOUND, 24)
    case.op(OP_FIGURES, 1)
    case.end_phase()
    return case


def build_backpressure():
    case = Case("backpressure", 202)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)

    # report queue fills behind a stalled scheduler
    case.op(OP_RPT_READY, READY_LOW)
    case.op(OP_LLR_READY, READY_HIGH)
    candidates = {0: (2, 19, 33), 1: (7, 26, 44), 2: (13, 12, 38), 3: (3, 21, 46)}
    users = {c: [make_user(case, c, k, int(case.rng.integers(-6000, 6000)), int(case.rng.integers(-12000, 12000)),
                           5000 + 400 * i) for i, k in enumerate(candidates[c])] for c in range(CARRIERS)}
    streams = [case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]
    found = case.tones(interleave(streams), PACE_BURST)
    expect_candidates(case, found, [(c, k) for c in range(CARRIERS) for k in candidates[c]])
    case.op(OP_WAIT_TONES)
    case.op(OP_WAIT_CYCLES, 4000)
    case.raw_command((2 << 30) | (1 << 28) | (5 << 22), REASON_OPCODE, nowait=True)
    case.op(OP_COMMAND_BLOCKED, 600)
    case.op(OP_RPT_READY, READY_RANDOM)
    case.wait_detections()
    case.op(OP_WAIT_COMMANDS)

    # LLR port stalled for thousands of cycles, shorter than a slot at the tone port, under a burst
    case.op(OP_RPT_READY, READY_HIGH)
    records = [case.place(find(case, found, c, candidates[c][0]), users[c][0], 3) for c in range(CARRIERS)]
    second_users = {c: [make_user(case, c, candidates[c][1], 3000 - 1000 * c, 4000 * c - 5000, 5500)]
                    for c in range(CARRIERS)}
    occasion = interleave([case.occasion_beats(c, second_users[c], 2) for c in range(CARRIERS)])
    chunk = len(occasion) // 3
    more = []
    for slot in range(3):
        block = slot_block(case, [(c, records[c]) for c in range(CARRIERS)])
        case.op(OP_LLR_READY, READY_LOW)
        more += case.tones(block + occasion[chunk * slot:chunk * (slot + 1)], PACE_BURST)
        case.op(OP_WAIT_CYCLES, 2500)
        case.op(OP_LLR_READY, READY_RANDOM)
        case.op(OP_WAIT_TONES)
        case.op(OP_WAIT_CYCLES, SLOT_SPACING)
    expect_candidates(case, more, [(c, candidates[c][1]) for c in range(CARRIERS)])
    for record in records:
        case.wait_msg3(record)
    case.wait_detections()
    case.op(OP_WAIT_TONES)
    case.op(OP_LLR_READY, READY_HIGH)

    # LLR port stalled for more than a slot: the values of the slots in
    # progress are undefined, the framing and the next Msg3 are not. One
    # carrier with slots 1,229 cycles apart and a stall of 4,005 cycles from
    # 200 cycles after its fourth slot starts, over three slots after its own.
    record = case.place(find(case, found, 0, candidates[0][1]), users[0][1], 8)
    events = [(1229 * k, case.msg3_slot_beats(record)) for k in range(8)]
    events += [(1229 * k, case.idle_slot_beats(0)) for k in range(8, 11)]
    events += [(1229 * 3 + 200, (OP_LLR_READY, READY_LOW)), (1229 * 3 + 4205, (OP_LLR_READY, READY_HIGH))]
    case.op(OP_LLR_UNDEFINED, record, 3)
    case.timed(events)
    case.wait_msg3(record)

    # one carrier at 640 cycles with a stall of 6,000 cycles from its fourth
    # slot, past its last slot and four more of the carrier, then a Msg3 on
    # another carrier that must see none of its beats
    record = case.place(find(case, found, 1, candidates[1][1]), users[1][1], 8)
    events = [(640 * k, case.msg3_slot_beats(record)) for k in range(8)]
    events += [(640 * k, case.idle_slot_beats(1)) for k in range(8, 12)]
    events += [(640 * 3, (OP_LLR_READY, READY_LOW)), (640 * 3 + 6000, (OP_LLR_READY, READY_HIGH))]
    case.op(OP_LLR_UNDEFINED, record, 3)
    case.timed(events)
    case.wait_msg3(record)
    record = case.place(find(case, found, 2, candidates[2][1]), users[2][1], 2)
    case.slots([case.msg3_slot_beats(record) for _ in range(2)], PACE_BURST)
    case.wait_msg3(record)

    # four carriers with slot starts 716 cycles apart and a stall of 5,801
    # cycles, then new Msg3s on every carrier
    records = [case.place(find(case, found, c, candidates[c][2]), users[c][2], 8) for c in range(CARRIERS)]
    events = [(716 * k, slot_block(case, [(c, records[c]) for c in range(CARRIERS)])) for k in range(8)]
    events += [(716 + 100, (OP_LLR_READY, READY_LOW)), (716 + 5901, (OP_LLR_READY, READY_HIGH))]
    for record in records:
        case.op(OP_LLR_UNDEFINED, record, 0)
    case.timed(events)
    for record in records:
        case.wait_msg3(record)
    case.op(OP_WAIT_CYCLES, 2000)
    records = [case.place(find(case, more, c, candidates[c][1]), second_users[c][0], 4) for c in range(CARRIERS)]
    case.slots([slot_block(case, [(c, records[c]) for c in range(CARRIERS)]) for _ in range(4)], PACE_BURST)
    for record in records:
        case.wait_msg3(record)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)

    # LLR port stalled for almost a slot after the fourth slot starts, with
    # slot starts 1,000, 640 and 2,000 cycles apart. The single carrier's
    # stall begins ahead of its loop result, so that the whole slot waits.
    # Every earlier detection has been placed, so a new occasion gives them.
    fresh = {c: [make_user(case, c, k, int(case.rng.integers(-6000, 6000)), int(case.rng.integers(-12000, 12000)),
                           5000 + 400 * i) for i, k in enumerate(candidates[c])] for c in range(CARRIERS)}
    found4 = case.tones(interleave([case.occasion_beats(c, fresh[c], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found4, [(c, k) for c in range(CARRIERS) for k in candidates[c]])
    case.wait_detections()

    def fresh_plan(c, i):
        return (c, find(case, found4, c, candidates[c][i]), fresh[c][i])

    plans = [
        (1000, 100, 900, [fresh_plan(c, 0) for c in range(CARRIERS)]),
        (640, 60, 600, [fresh_plan(2, 1)]),
        (2000, 100, 1850, [fresh_plan(0, 1), fresh_plan(1, 1), fresh_plan(2, 2), fresh_plan(3, 1)]),
    ]
    for spacing, start, stall, placements in plans:
        stalled_slots(case, spacing, start, stall, placements)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


# Slots of every Msg3 in the stall cases, and the slot in which the stall starts
STALL_SLOTS = 10
STALL_SLOT = 3


def stalled_slots(case, spacing, start, stall, placements, slots=STALL_SLOTS, undefined=False):
    case.op(OP_LLR_READY, READY_HIGH)
    records = [(carrier, case.place(detection, user, slots)) for carrier, detection, user in placements]

    # Slot starts and the stall's edges in time order, a stall may reach past
    # the next slot start. A stall longer than a slot leaves the LLR values
    # undefined from the slot in which it starts.
    stall_start = STALL_SLOT * spacing + start
    if undefined:
        for _, record in records:
            case.op(OP_LLR_UNDEFINED, record, stall_start // spacing)
    events = [(slot * spacing, 1, slot) for slot in range(slots)]
    events += [(stall_start, 0, READY_LOW), (stall_start + stall, 0, READY_HIGH)]
    now = 0
    for time, kind, value in sorted(events):
        if time > now:
            case.op(OP_WAIT_CYCLES, time - now)
            now = time
        if kind:
            case.tones(slot_block(case, records), PACE_BURST)
        else:
            case.op(OP_LLR_READY, value)
    case.op(OP_WAIT_CYCLES, spacing)
    case.op(OP_WAIT_TONES)
    for _, record in records:
        case.wait_msg3(record)


def build_long_stall():
    # The LLR port stalled for more than three slots of the only carrier,
    # which leaves the LLR values of the slots in progress undefined and
    # everything else as specified
    case = Case("long_stall", 1212)
    config = Config(reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    user = make_user(case, 2, 16, 1800, -2500, 6000)
    found = case.tones(case.occasion_beats(2, [user], 2))
    expect_candidates(case, found, [(2, 16)])
    case.wait_detections()
    stalled_slots(case, 1229, 750, 4005, [(2, found[0], user)], slots=8, undefined=True)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


CELLS_FIRST = (326, 4, 509, 0)
CELLS_SECOND = (326, 4, 2, 0)


def equal_users(case, cells, placements):
    # Equal timing, frequency and gains, each hopping for its own cell
    template = make_user(case, 0, 0, 1300, -2100, 1200.0)
    return [replace(template, carrier=carrier, candidate=candidate, cell=cells[carrier] if cell is None else cell)
            for carrier, candidate, cell in placements]


def threshold_for(config, streams, carrier, candidate):
    # Half of the candidate's score, read from a scratch run of the same beats
    detector = Detector(replace(config, threshold=0))
    for beats in streams:
        for user, data in beats:
            detector.beat(user, data)
    return int(detector.scores[carrier, candidate]) // 2


def matched_scores(case, found, first, second):
    scores = [case.detections[find(case, found, *wanted)]["detection"].score for wanted in (first, second)]
    if abs(scores[0] - scores[1]) > 0.1 * max(scores):
        raise ValueError(f"{case.name}: scores {scores} differ by more than 10%")


def build_hops():
    case = Case("hops", 303)

    # full-scale band at the largest repetition count
    config = Config(cells=TEST_CELLS, reps=(0, 7, 0, 0))
    case.configure(config, clear_stats=True)
    loud = make_user(case, 1, 0, 1100, -2300, 46000.0, wideband=True)
    loud.gains = (1.0, 1.0j)
    block = case.occasion_beats(1, [loud], 1, noise=0.0)
    start = len(case.beats)
    case.beats.extend(block)
    full = case.play(start, len(block), PACE_BURST, repeat=128)
    expect_candidates(case, full, [(1, k) for k in range(12)])
    for index in full:
        if case.detections[index]["detection"].score16 != 0xFFFF:
            raise ValueError("hops: full-scale score16 below full scale")
    case.wait_detections(600000)

    # middle hop +6 in the first repetition and -6 in the second, over old sums
    config = Config(cells=TEST_CELLS, reps=(0, 7, 2, 0))
    case.configure(config)
    if hop_tones(0, hop_offsets(config.cell_id(2))[1])[0] < 6:
        raise ValueError("hops: the second repetition's middle hop is not -6")
    old = make_user(case, 2, 0, -5000, 14000, 9000)
    beats = case.occasion_beats(2, [old], 4)

    # illegal beats that alias onto group 1 and past the tone range
    hop = hop_tones(0, 0)
    beats.insert(600, (nprach_user(2, 0, 27, hop[1]), pack_tone(((30000, 30000), (-30000, 30000)))))
    beats.insert(700, (nprach_user(2, 0, 7, 50), pack_tone(((30000, 0), (0, 30000)))))
    beats.insert(900, (npusch_user(2, 7, 3), pack_tone(((1000, 0), (0, 1000)))))
    beats.insert(901, (npusch_user(2, 2, 13), pack_tone(((1000, 0), (0, 1000)))))
    found = case.tones(beats)
    expect_candidates(case, found, [(2, 0)])
    case.wait_detections()

    config = Config(cells=TEST_CELLS, reps=(0, 7, 1, 0))
    case.configure(config)
    # reserved bit 11 set on every beat, which ingest must ignore
    turning = make_user(case, 2, 0, 2100, -3100, 3000)
    found = case.tones([(user | 1 << 11, data) for user, data in case.occasion_beats(2, [turning], 2)])
    expect_candidates(case, found, [(2, 0)])
    words = case.detections[found[0]]["detection"].words
    if words[3] == (0, 0) or words[2] == (0, 0):
        raise ValueError("hops: the turning hop does not reach both middle classes")
    case.wait_detections()

    # one-repetition occasion over a detected entry
    config = Config(cells=TEST_CELLS, reps=(0, 7, 0, 0))
    case.configure(config)
    other = make_user(case, 2, 13, -800, 5000, 6000)
    found = case.tones(case.occasion_beats(2, [other], 1))
    expect_candidates(case, found, [(2, 13)])
    case.wait_detections()

    # Cells 326 and 509 on carriers 0 and 2, and on carrier 1 a user of cell
    # 326, which must not add up there. Cell 509 is above 503 and used as it is.
    # The table is emptied first by a short expiry.
    config = Config(reps=(3, 3, 3, 0), cells=CELLS_FIRST, expiry=1)
    users = equal_users(case, CELLS_FIRST, [(0, 5, None), (1, 17, 326), (2, 29, None)])
    streams = [case.occasion_beats(user.carrier, [user], 8, noise=20.0) for user in users]
    config = replace(config, threshold=threshold_for(config, streams, 0, 5))
    case.configure(config)
    case.op(OP_WAIT_CYCLES, TICK_CYCLES + 2000)
    case.expire_unplaced()
    found = case.tones(interleave(streams))
    expect_candidates(case, found, [(0, 5), (2, 29)])
    matched_scores(case, found, (0, 5), (2, 29))
    case.wait_detections()

    # A new identity on carrier 2 from its next occasion, and carrier 0's
    # sequence restarted
    config = replace(config, cells=CELLS_SECOND)
    users = equal_users(case, CELLS_SECOND, [(0, 40, None), (2, 30, None)])
    streams = [case.occasion_beats(user.carrier, [user], 8, noise=20.0) for user in users]
    case.configure(config)
    found = case.tones(interleave(streams))
    expect_candidates(case, found, [(0, 40), (2, 30)])
    matched_scores(case, found, (0, 40), (2, 30))
    case.wait_detections()
    case.op(OP_WAIT_QUIET, 2000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


def build_contexts():
    case = Case("contexts", 404)
    config = Config(cells=TEST_CELLS, reps=(2, 2, 1, 0))
    case.configure(config, clear_stats=True)
    case.op(OP_LLR_READY, READY_RANDOM)
    case.op(OP_RPT_READY, READY_RANDOM)

    # two detections on one carrier, the weak one just over the threshold
    strong = make_user(case, 0, 3, 1500, -2000, 6000)
    weak = make_user(case, 0, 20, -2500, 7000, 650)
    tune_amplitude(case, weak, 2, config.threshold, 0x6000, 0xC000)
    found = case.tones(case.occasion_beats(0, [strong, weak], 4, noise=0.0))
    expect_candidates(case, found, [(0, 3), (0, 20)])
    first = find(case, found, 0, 3)
    second = find(case, found, 0, 20)
    if (case.detections[second]["detection"].score16 >> 1) >= config.pilot_threshold:
        raise ValueError("contexts: the weak detection would pass the re-score")
    case.wait_detections()

    # Msg3 for the first, a new detection on its carrier in the middle of it
    record = case.place(first, strong, 4)
    newcomer = make_user(case, 0, 42, 4000, 1000, 5500)
    occasion = case.occasion_beats(0, [newcomer], 4, noise=60.0)
    slots = [case.msg3_slot_beats(record) for _ in range(4)]
    during = case.tones(spread(occasion, slots[:3]))
    expect_candidates(case, during, [(0, 42)])
    case.wait_detections()
    late = find(case, during, 0, 42)

    # refused commands, the first while the Msg3 still waits for its last slot
    case.command(late, REASON_BUSY)
    case.op(OP_WAIT_CYCLES, SLOT_SPACING)
    case.slots([slots[3]])
    case.command(second, REASON_UNKNOWN, generation_delta=1)
    case.command(second, REASON_UNKNOWN, generation_delta=3)
    case.command(second, REASON_CARRIER, carrier=1)
    case.command(second, REASON_OPCODE, opcode=0)
    case.command(second, REASON_OPCODE, opcode=2)
    case.command(second, REASON_OPCODE, opcode=3)
    case.raw_command((1 << 30) | (2 << 28) | (0x0F << 22) | (3 << 16), REASON_UNKNOWN)
    case.wait_msg3(record)
    case.op(OP_WAIT_COMMANDS)
    case.command(first, REASON_UNKNOWN)

    # the late detection, then the weak one rejected by the re-score
    record = case.place(late, newcomer, 2)
    case.slots([case.msg3_slot_beats(record) for _ in range(2)])
    case.wait_msg3(record)
    rejected = case.place(second, weak, 2, silent=True)
    case.slots([case.msg3_slot_beats(rejected) for _ in range(2)])
    case.wait_msg3(rejected)

    # a Msg3 that overlaps the next occasion of its carrier, with a high pilot threshold
    config = Config(cells=TEST_CELLS, reps=(2, 2, 1, 0), pilot_threshold=0x7000)
    case.configure(config)
    loud = make_user(case, 1, 8, -900, 2500, 26000)
    loud.gains = (1.0, 1.0j)
    found = case.tones(case.occasion_beats(1, [loud], 4))
    expect_candidates(case, found, [(1, 8)])
    case.wait_detections()
    record = case.place(found[0], loud, 3)
    follower = make_user(case, 1, 33, 2000, -7000, 6000)
    occasion = case.occasion_beats(1, [follower], 4)
    slots = [case.msg3_slot_beats(record) for _ in range(3)]
    overlap = case.tones(occasion[:960] + spread(occasion[960:], slots))
    expect_candidates(case, overlap, [(1, 33)])
    case.wait_msg3(record)
    case.wait_detections()

    # a one-slot Msg3 whose first tone follows the command at once
    config = Config(cells=TEST_CELLS, reps=(2, 2, 1, 0))
    case.configure(config)
    quick = make_user(case, 2, 25, 300, -700, 7000)
    found = case.tones(case.occasion_beats(2, [quick], 2))
    case.wait_detections()
    record = case.place(found[0], quick, 1)
    case.tones(case.msg3_slot_beats(record), PACE_BURST)
    case.wait_msg3(record)

    # precoded Msg3s at a moderate noise, which decode without error, at the
    # shift that suits their amplitude and then at the reset shift and at a
    # low amplitude with a small shift, where no scaled tone may clip
    precoded_msg3s(case)
    scaled_msg3s(case, 6000, 6)
    scaled_msg3s(case, 300, 0)
    case.op(OP_WAIT_QUIET, 2000)
    case.op(OP_EXPECT_STATUS, 0)
    occasions_behind_hits(case)
    case.end_phase()
    return case


# Cells of the Msg3s one after another, hopping off with u = N_ID mod 30, and
# of the concurrent Msg3s as (cell, Delta_ss or None for hopping off, first
# slot number, slots)
PILOT_CELLS = (216, 324, 319, 59)
HOPPING_PLAN = ((502, None, 9, 3), (482, 11, 5, 3), (182, 0, 13, 24), (286, 29, 19, 24))
PILOT_AMPLITUDE = 6000
PILOT_NOISE = 20.0


def cell_pilots(case):
    cells = tuple(cell_word(cell_id) for cell_id in PILOT_CELLS)
    config = Config(reps=(2, 2, 2, 2), loop_shift=1, demap_shift=14, pilot_threshold=0, cells=cells)
    case.configure(config)

    # two-slot Msg3s of four cells one after another, the slot number of the
    # command unused while group hopping is off
    plan = {0: (8, 1500, 2400), 1: (21, -2600, -4800), 2: (33, 3100, 7300), 3: (44, -700, -1900)}
    users = {c: make_user(case, c, *plan[c], PILOT_AMPLITUDE) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 4) for c in range(CARRIERS)]))
    case.wait_detections()
    for carrier in (2, 0, 3, 1):
        record = case.place(find(case, found, carrier, plan[carrier][0]), users[carrier], 2, first_slot=7 + carrier)
        case.slots([case.msg3_slot_beats(record, noise=PILOT_NOISE) for _ in range(2)])
        case.wait_msg3(record)

    # cell 502 with hopping off, and three cells with group hopping, two over
    # more than a radio frame from slots 13 and 19, chosen so that the case
    # takes every one of the 30 sequences and every bit of c_init
    cells = tuple(cell_word(cell_id, delta=delta or 0, hopping=delta is not None)
                  for cell_id, delta, _, _ in HOPPING_PLAN)
    config = replace(config, cells=cells)
    case.configure(config)
    plan = {0: (3, 900, -3300), 1: (16, -4100, 5200), 2: (29, 2200, -8000), 3: (47, 5400, 1100)}
    users = {c: make_user(case, c, *plan[c], PILOT_AMPLITUDE) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 4) for c in range(CARRIERS)]))
    case.wait_detections()
    records = [case.place(find(case, found, c, plan[c][0]), users[c], HOPPING_PLAN[c][3], first_slot=HOPPING_PLAN[c][2])
               for c in range(CARRIERS)]
    blocks = []
    for slot in range(max(entry[3] for entry in HOPPING_PLAN)):
        pairs = [(c, records[c] if slot < HOPPING_PLAN[c][3] else None) for c in range(CARRIERS)]
        blocks.append(slot_block(case, pairs))
    case.slots(blocks)
    for record in records:
        case.wait_msg3(record)
    taken = {sequence for record in case.msg3 for sequence in record["sequences"]}
    if len(taken) != DMRS_SEQUENCES:
        raise ValueError(f"{case.name}: sequences {sorted(set(range(DMRS_SEQUENCES)) - taken)} are never taken")
    init_bits = 0
    for cell_id, delta, _, _ in HOPPING_PLAN:
        if delta is not None:
            init_bits |= cell_id // 30
    if init_bits != 0x1F:
        raise ValueError(f"{case.name}: the c_init bits {init_bits:05b} of the hopping cells miss some")


# Longest wait of an NPRACH beat at the tone port with the report port served:
# four passes at one lane, which also covers two lanes, and 64 cycles of pass
# pipeline
TONE_WAIT_BOUND = 4 * 384 + 64

# Beats taken within this many cycles: 1,020 beats at one per two cycles, one
# pass at one lane ahead of them, and the pipeline
REPORT_STALL_BEATS_CYCLES = 4000


def occasions_behind_hits(case):
    # A new occasion whose carrier's hits the estimator still reads is taken at
    # the port, and only its first pass waits for the estimator
    config = Config(reps=(0, 0, 0, 0))
    case.configure(config)
    case.op(OP_LLR_READY, READY_HIGH)
    case.op(OP_RPT_READY, READY_HIGH)

    # report port stalled during an occasion with 12 hits, the next occasion
    # taken while the estimator waits for the report queue
    if case.table.count(None) < 13:
        raise ValueError(f"{case.name}: {case.table.count(None)} free entries, the report stall needs 13")
    band = make_user(case, 2, 24, 1300, -2600, 3000, wideband=True)
    single = make_user(case, 2, 7, -2100, 4100, 5000)
    first = case.occasion_beats(2, [band], 1)
    second = case.occasion_beats(2, [single], 1)
    found = case.tones(first[:900], PACE_BURST)
    case.op(OP_WAIT_TONES)
    case.op(OP_RPT_READY, READY_LOW)
    found += case.tones(first[900:] + second, PACE_BURST)
    expect_candidates(case, found, [(2, k) for k in range(24, 36)] + [(2, 7)])
    case.op(OP_WAIT_TONES, REPORT_STALL_BEATS_CYCLES)
    case.op(OP_WAIT_CYCLES, 2000)
    case.op(OP_RPT_READY, READY_HIGH)
    case.wait_detections()

    # every candidate a hit, and a second occasion of the carrier right behind
    config = Config(reps=(0, 0, 0, 0), threshold=0)
    case.configure(config)
    users = [make_user(case, 1, 12 * band, 900 - 700 * band, 3100 * band - 5000, 3000, wideband=True)
             for band in range(4)]
    beats = case.occasion_beats(1, users, 1) + case.occasion_beats(1, users, 1)
    case.op(OP_TONE_WAIT, TONE_WAIT_BOUND)
    case.tones(beats, PACE_BURST)
    case.op(OP_WAIT_TONES)
    case.op(OP_TONE_WAIT, 0)
    case.wait_detections()
    case.op(OP_WAIT_DROPS, case.drops & 0xFF)
    case.op(OP_WAIT_QUIET, 2000)
    case.op(OP_EXPECT_STATUS, case.drops & 0xFF)


# Frequency step of the stepping user in the pilots case from its second slot
# on, in angle units per symbol (18 degrees)
FREQUENCY_STEP = 3277.0


def build_pilots():
    case = Case("pilots", 505)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), loop_shift=1, demap_shift=14)
    case.configure(config, clear_stats=True)
    case.op(OP_LLR_READY, READY_HIGH)
    case.op(OP_RPT_READY, READY_HIGH)

    plan = {0: [(4, 1200, 2200), (27, -3300, -5200), (40, 2600, 3900)], 1: [(15, 2500, 6100), (33, -1900, -2700)],
            2: [(36, -600, -9100), (8, 3400, 5600)], 3: [(10, 7100, 4400), (45, -4100, 1300)]}
    users = {c: [make_user(case, c, k, ta, freq, 6500) for k, ta, freq in plan[c]] for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]))
    case.wait_detections()

    # a single carrier, latency checked at the ports
    case.op(OP_LOOP_CHECK, 1)
    record = case.place(find(case, found, 0, 4), users[0][0], 4)
    case.slots([case.msg3_slot_beats(record) for _ in range(4)], PACE_BURST)
    case.wait_msg3(record)
    case.op(OP_LOOP_CHECK, 0)

    # four carriers' pilots back to back
    records = [case.place(find(case, found, 0, 27), users[0][1], 3)]
    records += [case.place(find(case, found, c, plan[c][0][0]), users[c][0], 3) for c in (1, 2, 3)]
    case.slots([slot_block(case, [(c, records[c]) for c in range(CARRIERS)]) for _ in range(3)], PACE_BURST)
    for record in records:
        case.wait_msg3(record)
    case.op(OP_LOOP_BOUND, 24)

    # four carriers beat by beat, slot starts 2,000 cycles apart, and the LLR
    # port stalled for less than a slot, from 550 cycles after the second
    # slot starts to 300 cycles after the third starts, so the readers are
    # still in the second slot's last symbols at the third slot's loop result
    records = [case.place(find(case, found, 0, 40), users[0][2], 4)]
    records += [case.place(find(case, found, c, plan[c][1][0]), users[c][1], 4) for c in (1, 2, 3)]
    events = [(2000 * k, interleave([case.msg3_slot_beats(record) for record in records])) for k in range(4)]
    events += [(2550, (OP_LLR_READY, READY_LOW)), (4300, (OP_LLR_READY, READY_HIGH))]
    case.timed(events)
    for record in records:
        case.wait_msg3(record)
    case.op(OP_LOOP_BOUND, 24)

    # a frequency step after the first slot, which only decodes when each
    # slot's own pilot corrects all of its data symbols
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), loop_shift=0, demap_shift=14)
    case.configure(config)
    stepping = make_user(case, 1, 20, 1800, 3000, 6500)
    found = case.tones(case.occasion_beats(1, [stepping], 2))
    case.wait_detections()
    stepping.step = FREQUENCY_STEP
    record = case.place(find(case, found, 1, 20), stepping, 4, wrong_variants=("next_slot", "after_pilot"))
    case.slots([case.msg3_slot_beats(record, noise=10.0) for _ in range(4)], PACE_BURST)
    case.wait_msg3(record)
    cell_pilots(case)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_FIGURES, 0)
    case.end_phase()
    return case


def precoded_msg3s(case):
    # One 3-slot Msg3 at a time on each carrier in turn, amplitude 6,000 and
    # noise 20 r.m.s., first with the LLR port ready and then stalling at random
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), loop_shift=1, demap_shift=14)
    case.configure(config)
    case.op(OP_LLR_READY, READY_HIGH)
    plan = {0: (7, 1500, 2600), 1: (19, -2200, -4800), 2: (30, 600, 7300), 3: (45, -3100, 1200)}
    users = {c: make_user(case, c, *plan[c], 6000) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 2) for c in range(CARRIERS)]))
    expect_candidates(case, found, [(c, plan[c][0]) for c in range(CARRIERS)])
    case.wait_detections()
    for ready in (READY_HIGH, READY_RANDOM):
        case.op(OP_LLR_READY, ready)
        for carrier in range(CARRIERS):
            if ready == READY_RANDOM:
                again = case.tones(case.occasion_beats(carrier, [users[carrier]], 2))
                case.wait_detections()
                detection = again[0]
            else:
                detection = find(case, found, carrier, plan[carrier][0])
            record = case.place(detection, users[carrier], 3)
            case.slots([case.msg3_slot_beats(record, noise=20.0) for _ in range(3)], PACE_BURST)
            case.wait_msg3(record)


def scaled_msg3s(case, amplitude, demap_shift):
    # Two-slot Msg3s one after another on the carriers in random order, noise
    # 20 r.m.s., LOOP.shift 1 and PILOT_THRESH 0. The users are detected at an
    # amplitude of 6,000 and send their Msg3s at the given one.
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), loop_shift=1, demap_shift=demap_shift, pilot_threshold=0)
    case.configure(config)
    case.op(OP_LLR_READY, READY_HIGH)
    plan = {0: (7, 1500, 2600), 1: (19, -2200, -4800), 2: (30, 600, 7300), 3: (45, -3100, 1200)}
    users = {c: make_user(case, c, *plan[c], 6000) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 2) for c in range(CARRIERS)]))
    expect_candidates(case, found, [(c, plan[c][0]) for c in range(CARRIERS)])
    case.wait_detections()
    for carrier in case.rng.permutation(CARRIERS):
        sender = replace(users[carrier], amplitude=amplitude)
        record = case.place(find(case, found, carrier, plan[carrier][0]), sender, 2)
        case.slots([case.msg3_slot_beats(record, noise=20.0) for _ in range(2)], PACE_BURST)
        case.wait_msg3(record)


def build_table():
    case = Case("table", 606)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), expiry=2)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_RANDOM)
    case.op(OP_LLR_READY, READY_HIGH)

    # seventeen detections for sixteen entries, the last candidate dropped
    candidates = [0, 2, 3, 7, 9, 13, 16, 18, 21, 24, 26, 30, 32, 37, 40, 44, 46]
    users = [make_user(case, 0, k, int(case.rng.integers(-5000, 5000)), int(case.rng.integers(-9000, 9000)), 5000)
             for k in candidates]
    crowd = case.tones(case.occasion_beats(0, users, 2, noise=0.0))
    expect_candidates(case, crowd, [(0, k) for k in candidates[:16]])
    if case.drops != 1:
        raise ValueError("table: one drop planned")
    case.wait_detections()
    case.op(OP_WAIT_QUIET, 3000)
    case.op(OP_EXPECT_REPORTS, 16)
    case.op(OP_EXPECT_STATUS, 1)

    # an entry placed while alive, then its index reused
    placed = case.place(crowd[0], users[0], 1)
    case.slots([case.msg3_slot_beats(placed)])
    case.wait_msg3(placed)
    extra = make_user(case, 1, 6, 1000, 2000, 6000)
    found = case.tones(case.occasion_beats(1, [extra], 2))
    case.wait_detections()

    # every unplaced entry expires after two ticks
    case.op(OP_WAIT_CYCLES, 2 * TICK_CYCLES + 2000)
    case.expire_unplaced()
    case.command(found[0], REASON_UNKNOWN)
    for index in crowd[1:]:
        case.command(index, REASON_UNKNOWN)
    again = make_user(case, 2, 30, -1000, -3000, 6000)
    found = case.tones(case.occasion_beats(2, [again], 2))
    case.wait_detections()
    record = case.place(found[0], again, 1)
    case.slots([case.msg3_slot_beats(record)])
    case.wait_msg3(record)
    stale = found[0]

    # the fourth allocation of entry 0 wraps its generation to 0, and the
    # previous tag of the entry is refused
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), expiry=1)
    case.configure(config)
    wrapped = make_user(case, 3, 10, 2500, 1500, 6000)
    found = case.tones(case.occasion_beats(3, [wrapped], 2))
    case.wait_detections()
    record = case.place(found[0], wrapped, 2)
    case.command(stale, REASON_UNKNOWN)

    # the placed entry outlives its expiry until the Msg3 ends, while a later
    # detection takes the next entry
    slots = [case.msg3_slot_beats(record) for _ in range(2)]
    case.slots([slots[0]])
    later = make_user(case, 2, 34, -2000, 4000, 6000)
    case.tones(case.occasion_beats(2, [later], 2))
    case.wait_detections()
    case.op(OP_WAIT_CYCLES, TICK_CYCLES + 2000)
    case.command(found[0], REASON_BUSY)
    case.slots([slots[1]])
    case.wait_msg3(record)
    case.op(OP_WAIT_QUIET, 1000)
    case.end_phase()
    return case


def tune_amplitude(case, user, reps, threshold, low, high):
    # Bisect the amplitude of a noise-free user until its score falls in [low, high)
    lower, upper = 50.0, 20000.0
    for _ in range(60):
        trial = User(user.carrier, user.candidate, user.ta, user.freq, (lower + upper) / 2, user.gains, user.phase)
        detector = Detector(Config(reps=(reps,) * CARRIERS, threshold=threshold, cells=case.config.cells))
        rng = np.random.default_rng(0)
        for repetition in range(1 << reps):
            for beat in nprach_repetition(user.carrier, repetition, 1 if repetition == 0 else 0, [trial], 0.0, rng,
                                          case.config.cell_id(user.carrier)):
                detector.beat(*beat)
        score = int(detector.scores[user.carrier, user.candidate])
        if low <= score < high:
            user.amplitude = trial.amplitude
            return user
        if score < low:
            lower = trial.amplitude
        else:
            upper = trial.amplitude
    raise ValueError(f"{case.name}: no amplitude for a score in [{low:#x}, {high:#x})")


def window_occasion(case, config, carrier, reps_code, window, strong_candidate, weak_candidate):
    # A strong user and one whose score lies between two thresholds
    strong = make_user(case, carrier, strong_candidate, int(case.rng.integers(-4000, 4000)),
                       int(case.rng.integers(-8000, 8000)), 6000)
    weak = make_user(case, carrier, weak_candidate, int(case.rng.integers(-4000, 4000)),
                     int(case.rng.integers(-8000, 8000)), 1000)
    tune_amplitude(case, weak, reps_code, config.threshold, window[0] + 0x400, window[1] - 0x400)
    found = case.tones(case.occasion_beats(carrier, [strong, weak], 1 << reps_code, noise=0.0))
    return found, strong, weak


def build_reset_traffic():
    case = Case("reset_traffic", 707)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 0, 1), threshold=0x3000)

    # phase 0, setup
    case.configure(config, clear_stats=True)
    case.op(OP_LLR_READY, READY_HIGH)
    case.op(OP_RPT_READY, READY_HIGH)
    case.end_phase()

    # phase 1, busy traffic cut by a core reset
    owner = make_user(case, 1, 21, 1800, -2400, 6000)
    found = case.tones(case.occasion_beats(1, [owner], 2))
    case.wait_detections()
    record = case.place(found[0], owner, 3)
    slots = [slot_block(case, [(1, record)]) for _ in range(3)]
    streams = [case.occasion_beats(0, [make_user(case, 0, 14, 500, 900, 5000)], 2),
               case.occasion_beats(2, [make_user(case, 2, 3, -500, 1900, 5000)], 1),
               case.occasion_beats(3, [make_user(case, 3, 44, 2500, -900, 5000)], 2)]
    case.tones(spread(interleave(streams), slots))
    case.wait_msg3(record)
    case.wait_detections()
    case.end_phase()
    case.model_reset(config)

    # phase 2, transfers waiting through the reset
    first = make_user(case, 0, 0, -1300, 4100, 5000)
    found = case.tones(case.occasion_beats(0, [first], 2), PACE_BURST)
    expect_candidates(case, found, [(0, 0)])
    case.raw_command((3 << 30) | (2 << 28) | (9 << 22), REASON_OPCODE, nowait=True)
    case.wait_detections()
    case.op(OP_WAIT_COMMANDS)
    case.end_phase()

    # phase 3, first half of an occasion
    halves = case.occasion_beats(0, [make_user(case, 0, 7, 3000, -3000, 6000)], 2)
    case.tones(halves[:1440])
    case.op(OP_WAIT_TONES)
    case.end_phase()
    case.model_reset(config)

    # phase 4, the rest is discarded until a new occasion
    stale = halves[1440:]
    stale += [(user & ~(1 << 12), data) for user, data in halves[:960]]
    stale += case.idle_slot_beats(1)[36:]
    stale += case.occasion_beats(2, [make_user(case, 2, 9, 0, 0, 6000)], 1, first=False)
    case.tones(stale)
    case.op(OP_WAIT_TONES)
    case.op(OP_WAIT_QUIET, 3000)
    renewed = make_user(case, 0, 7, -2200, 5100, 6000)
    newcomer = make_user(case, 1, 38, 900, 300, 6000)
    found = case.tones(interleave([case.occasion_beats(0, [renewed], 2), case.occasion_beats(1, [newcomer], 2)]))
    expect_candidates(case, found, [(0, 7), (1, 38)])
    case.wait_detections()
    record = case.place(find(case, found, 1, 38), newcomer, 2)
    case.slots([case.msg3_slot_beats(record) for _ in range(2)])
    case.wait_msg3(record)
    case.end_phase()

    # phase 5, traffic through a ring reset
    owner = make_user(case, 3, 16, -2900, 600, 6000)
    found = case.tones(case.occasion_beats(3, [owner], 2))
    case.wait_detections()
    record = case.place(found[0], owner, 3)
    slots = [slot_block(case, [(3, record)]) for _ in range(3)]
    streams = [case.occasion_beats(0, [make_user(case, 0, 26, 1500, 2500, 5000)], 2),
               case.occasion_beats(2, [make_user(case, 2, 40, -3500, -200, 5000)], 1)]
    found = case.tones(spread(interleave(streams), slots))
    expect_candidates(case, found, [(0, 26), (2, 40)])
    case.wait_msg3(record)
    case.wait_detections()
    case.end_phase()
    case.model_reset(config)

    # phase 6, after a core reset the committed configuration holds
    case.read_config(config)
    found, strong, weak = window_occasion(case, config, 0, 1, (0x3000, 0x4000), 11, 35)
    expect_candidates(case, found, [(0, 11), (0, 35)])
    case.wait_detections()
    case.op(OP_WAIT_QUIET, 1000)
    case.end_phase()
    return case


RESET_CONFIG = Config(reps=(1, 1, 1, 0), threshold=0x2000, loop_shift=2, demap_shift=5, pilot_threshold=0x0180,
                      expiry=7, cells=(0x00000131, 0x800500BA, 0x1D0B01B3, 0x00000000))
DIRTY_CONFIG = Config(enable=0x7, reps=(2, 2, 2, 2), threshold=0x9000, loop_shift=3, demap_shift=7,
                      pilot_threshold=0x0200, expiry=5, cells=(0xFFFFFFFF, 0x7FFFFFFF, 0x00000003, 0x8C000100))


def post_traffic(case, config):
    reps_code = config.reps_code(0)
    found, strong, weak = window_occasion(case, config, 0, reps_code, (0x2000, 0x4000), 19, 42)
    wanted = [(0, 19)] if config.threshold > 0x2000 else [(0, 19), (0, 42)]
    expect_candidates(case, found, wanted)
    case.wait_detections()
    if reps_code > 0:
        record = case.place(find(case, found, 0, 19), strong, 2)
        case.slots([case.msg3_slot_beats(record) for _ in range(2)])
        case.wait_msg3(record)
    case.op(OP_WAIT_QUIET, 500)


def build_reset_short():
    case = Case("reset_short", 808)

    # phase 0, setup
    case.configure(RESET_CONFIG, clear_stats=True)
    case.op(OP_LLR_READY, READY_RANDOM)
    case.op(OP_RPT_READY, READY_RANDOM)
    case.end_phase()

    # phase 1, staging written but not committed
    case.configure(DIRTY_CONFIG, commit=False)
    case.end_phase()

    # phase 2, traffic for the reset to cut
    owner = make_user(case, 2, 31, -700, 3300, 6000)
    found = case.tones(case.occasion_beats(2, [owner], 2))
    case.wait_detections()
    record = case.place(found[0], owner, 2)
    slots = [slot_block(case, [(2, record)]) for _ in range(2)]
    streams = [case.occasion_beats(0, [make_user(case, 0, 8, 2200, -1200, 5000)], 2),
               case.occasion_beats(1, [make_user(case, 1, 28, -1800, 6600, 5000)], 2)]
    case.tones(spread(interleave(streams), slots))
    case.wait_msg3(record)
    case.wait_detections()
    case.end_phase()

    # phase 3, after a core reset alone
    case.model_reset(RESET_CONFIG)
    case.read_config(DIRTY_CONFIG)
    post_traffic(case, RESET_CONFIG)
    case.configure(RESET_CONFIG, commit=False)
    case.end_phase()

    # phase 4, after a ring reset alone
    case.model_reset(RESET_CONFIG)
    case.read_config(RESET_CONFIG)
    post_traffic(case, RESET_CONFIG)
    case.end_phase()

    # phase 5, after both resets
    case.model_reset(DEFAULTS)
    case.read_config(DEFAULTS)
    post_traffic(case, DEFAULTS)
    case.configure(RESET_CONFIG)
    case.end_phase()
    return case


# The background occasions of carriers 0 and 1 run through the commits of X and
# Y, so both give those carriers the same cell identities
COMMIT_X = Config(enable=0xF, threshold=0x3000, reps=(1, 0, 0, 3), loop_shift=1, demap_shift=6,
                  pilot_threshold=0x0100, expiry=8, cells=(0x00000071, 0x81020061, 0x00000000, 0x1F1D01AA))
COMMIT_Y = Config(enable=0x7, threshold=0x3800, reps=(1, 0, 0, 5), loop_shift=2, demap_shift=5,
                  pilot_threshold=0x0140, expiry=9, cells=(0x8A0C0071, 0x04040061, 0x9E1E0155, 0x00000001))
COMMIT_A = Config(reps=(1, 1, 0, 0), threshold=0x2000, loop_shift=1, demap_shift=6, pilot_threshold=0x00C0,
                  expiry=6, cells=(0x0000010A, 0x8A110099, 0x000001F7, 0x12140002))


def build_reset_commit():
    case = Case("reset_commit", 909)

    # phase 0, setup
    case.configure(COMMIT_X, clear_stats=True)
    case.op(OP_LLR_READY, READY_HIGH)
    case.op(OP_RPT_READY, READY_RANDOM)
    case.end_phase()

    # phase 1, background traffic through the ring resets
    for occasion in range(4):
        users0 = [make_user(case, 0, 6 + 9 * occasion, 800 * occasion - 1200, 2000 - 1500 * occasion, 6000)]
        users1 = [make_user(case, 1, 40 - 7 * occasion, 1100, -3000 + 900 * occasion, 6000)]
        found = case.tones(interleave([case.occasion_beats(0, users0, 2), case.occasion_beats(1, users1, 1)]))
        expect_candidates(case, found, [(0, 6 + 9 * occasion), (1, 40 - 7 * occasion)])
    case.wait_detections()
    case.end_phase()

    # phases 2 and 3, the two configurations written to staging
    case.configure(COMMIT_X, commit=False, check=False)
    case.end_phase()
    case.configure(COMMIT_Y, commit=False, check=False)
    case.end_phase()

    # phase 4, a configuration to survive the resets
    case.configure(COMMIT_A)
    case.end_phase()

    # phase 5, after a ring reset and then a core reset
    case.model_reset(COMMIT_A)
    case.read_config(COMMIT_A)
    post_traffic(case, COMMIT_A)
    case.end_phase()

    # phase 6, the active configuration read back through a ring refresh
    case.read_config(COMMIT_A)
    case.end_phase()

    # phase 7, after overlapping resets, with a beat and a command waiting at the closed ports
    case.model_reset(DEFAULTS)
    case.tones([(nprach_user(3, 0, 5, 0), pack_tone(((100, 0), (0, 100))))], PACE_BURST)
    case.raw_command((2 << 30) | (3 << 28) | (4 << 22), REASON_OPCODE, nowait=True)
    case.read_config(DEFAULTS)
    post_traffic(case, DEFAULTS)
    case.end_phase()
    return case


SHIFTED_CONFIG = Config(reps=(1, 0, 0, 0), threshold=0x3000, loop_shift=2, demap_shift=10, pilot_threshold=0x00C0,
                        expiry=6, cells=TEST_CELLS)


def carrier0_msg3(case, config, candidate, slots, amplitude):
    # The Msg3 amplitude puts most LLRs inside the 8-bit range at the shift in force
    user = make_user(case, 0, candidate, int(case.rng.integers(-3000, 3000)), int(case.rng.integers(-6000, 6000)),
                     6000)
    found = case.tones(case.occasion_beats(0, [user], 1 << config.reps_code(0)))
    expect_candidates(case, found, [(0, candidate)])
    case.wait_detections()
    record = case.place(found[0], replace(user, amplitude=amplitude), slots)
    case.slots([case.msg3_slot_beats(record) for _ in range(slots)])
    case.wait_msg3(record)
    case.op(OP_WAIT_QUIET, 500)


def build_reset_defaults():
    case = Case("reset_defaults", 1010)

    # phase 0, a demapper shift away from its reset value
    case.configure(SHIFTED_CONFIG, clear_stats=True)
    case.op(OP_LLR_READY, READY_RANDOM)
    case.op(OP_RPT_READY, READY_RANDOM)
    carrier0_msg3(case, SHIFTED_CONFIG, 13, 2, 1500)
    case.end_phase()

    # phase 1, after a core reset alone
    case.model_reset(SHIFTED_CONFIG)
    case.read_config(SHIFTED_CONFIG)
    carrier0_msg3(case, SHIFTED_CONFIG, 27, 2, 1500)
    case.end_phase()

    # phase 2, a Msg3 for both resets to cut
    carrier0_msg3(case, SHIFTED_CONFIG, 40, 3, 1500)
    case.end_phase()

    # phase 3, after both resets. At the reset REPS an occasion has one
    # repetition, whose detections leave a hop class empty and take no Msg3, so
    # REPS alone is written, and LOOP and the cell identity keep their reset
    # values. Cell 0 hops by f(1) = 3, so candidate 4 touches both middle classes.
    case.model_reset(DEFAULTS)
    case.read_config(DEFAULTS)
    config = replace(DEFAULTS, reps=(1, 0, 0, 0))
    case.ring_write(REG_REPS, config.registers()[REG_REPS])
    case.op(OP_COMMIT)
    case.model_reset_config(config)
    carrier0_msg3(case, config, 4, 2, 450)
    case.end_phase()
    return case


def range_config(demap_shift):
    return Config(threshold=0, loop_shift=0, demap_shift=demap_shift, pilot_threshold=0, expiry=0)


def zero_occasion(case, carrier):
    # Every candidate of an all-zero occasion meets a threshold of 0, and all its
    # class words are (0, 0), so ta, freq and score16 are exactly 0
    found = case.tones(case.occasion_beats(carrier, [], 1, noise=0.0), PACE_BURST)
    case.wait_detections()

    # The estimator is still working through the dropped candidates after the
    # last report, and an entry freed before it ends would take one of them
    case.op(OP_WAIT_DROPS, case.drops % 256)
    return found


def set_demap_shift(case, shift):
    config = range_config(shift)
    case.ring_write(REG_LOOP, config.registers()[REG_LOOP])
    case.op(OP_COMMIT)
    case.model_reset_config(config)


def sweep_slot(case, record, shift):
    # A real channel on both antennas and symbol amplitudes rising over five
    # octaves, so that the decoded values run from 2^4 sqrt(12) to
    # 2^9 sqrt(12) on the scale of DEMAP.shift and the LLRs lie on both sides
    # of the 8-bit limit. The estimate sets the slot exponent, which is the
    # smallest that keeps the scaled tones of the weakest symbols at 28 or
    # less and the strongest tones at the port inside 30,000.
    sequence = case.slot_sequence(record, case.msg3[record]["next_slot"])
    lowest = 2 ** (shift + 4)
    for length in range(1, 12):
        exponent = 2 * length - 1
        target = math.ceil(max(1.2 * 2 ** (length - 1), 1.05 * 32 * lowest / (2 * 30000)))
        if lowest / 2 ** exponent > 28 or target > 0.9 * 2 ** length:
            continue
        row = fit_last_tone(pilot_row(target, sequence), 0, 0, complex(target, 0), sequence)
        if row is None:
            continue
        channel = channel_estimate(row, 0, 0, sequence)
        if slot_exponent([channel, channel]) == exponent:
            break
    else:
        raise ValueError(f"{case.name}: no estimate fits DEMAP.shift {shift}")
    start = lowest / (2 * channel.real)
    amplitudes = [max(1, int(round(start * 32 ** (k / 71)))) for k in range(72)]
    return case.designed_beats(record, [(p, p) for p in row], (1, 1), amplitudes)


def cancelling_slot(case, record, slot):
    # An estimate near full scale on antenna 0, and on antenna 1 the same or,
    # in odd slots, exactly its negative, so that every residual is (0, 0)
    sequence = case.slot_sequence(record, case.msg3[record]["next_slot"])
    while True:
        target = case.rng.uniform(900, 1450) * np.exp(1j * case.rng.uniform(0, 2 * math.pi))
        first = pilot_row(target, sequence)
        channel = channel_estimate(first, 0, 0, sequence)
        second = first if slot % 2 == 0 else fit_last_tone([-p for p in first], 0, 0, -channel, sequence)
        if second is not None:
            break
    direction = channel / abs(channel)
    directions = (direction, direction if slot % 2 == 0 else -direction)
    # Data near a quarter of the pilot's power, which the slot exponent of so
    # strong an estimate needs to resolve them
    amplitudes = [float(a) for a in case.rng.uniform(4000, 12000, 72)]
    return case.designed_beats(record, list(zip(first, second)), directions, amplitudes)


def build_ranges():
    case = Case("ranges", 1111)
    case.configure(range_config(0), clear_stats=True)
    case.op(OP_LLR_READY, READY_HIGH)
    case.op(OP_RPT_READY, READY_HIGH)

    # an all-zero occasion fills the table, and 32 candidates are dropped
    zeros = zero_occasion(case, 0)
    expect_candidates(case, zeros, [(0, k) for k in range(TABLE_ENTRIES)])

    # one slot at every demap shift, the first three freeing their entries
    # for all-zero occasions of the other carriers
    entries = {}
    for shift in range(16):
        set_demap_shift(case, shift)
        record = case.place(zeros[shift], None, 1)
        case.tones(sweep_slot(case, record, shift), PACE_BURST)
        case.wait_msg3(record)
        if shift < CARRIERS - 1:
            found = zero_occasion(case, shift + 1)
            expect_candidates(case, found, [(shift + 1, 0)])
            entries[shift + 1] = found[0]
    found = zero_occasion(case, 0)
    expect_candidates(case, found, [(0, k) for k in range(TABLE_ENTRIES - 3)])
    entries[0] = found[0]

    # DEMAP.shift 0 with an estimate of 100 (e = 13), so that the final shift
    # is a left shift by 11; data 19 times the level that a pilot of estimate
    # 6 describes, so that the strongest scaled tones clip; and DEMAP.shift 15
    # with an estimate of -1 (e = 0), so that the final shift is a right shift
    # by 17
    for index, (shift, estimate, amplitude) in enumerate(((0, 100, 3000), (0, 6, 3500), (15, -1, 200))):
        set_demap_shift(case, shift)
        record = case.place(found[index + 1], None, 1)
        sequence = case.slot_sequence(record, 0)
        row = fit_last_tone(pilot_row(estimate, sequence), 0, 0, complex(estimate, 0), sequence)
        direction = 1 if estimate > 0 else -1
        case.tones(case.designed_beats(record, [(p, p) for p in row], (direction, direction), [amplitude] * 72),
                   PACE_BURST)
        case.wait_msg3(record)

    # 64 slots on every carrier, with full-scale estimates and a residual of
    # exactly zero, so the frequency word must hold at 0
    set_demap_shift(case, 12)
    records = [case.place(entries[c], None, 64) for c in range(CARRIERS)]
    blocks = [merge_slots([cancelling_slot(case, record, slot) for record in records]) for slot in range(64)]
    case.slots(blocks, PACE_BURST)
    for record in records:
        case.wait_msg3(record)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, case.drops % 256)
    case.end_phase()
    return case

# ------------------------------------------------------------------------------
# Rate tracking check
# ------------------------------------------------------------------------------

# Drifts in frequency units per slot, with the loop settings of each run
RATE_RUNS = ((0.75, 1, 3), (-1.5, 1, 3), (3.0, 1, 3), (3.0, 0, 2))
RATE_CHECK_LIMIT = 0x0800
RATE_CHECK_SLOTS = 64
RATE_SETTLED_SLOTS = 16
RATE_TOLERANCE = 0.1


def drifting_msg3(user, rng):
    slots = []
    bits = []
    for index in range(RATE_CHECK_SLOTS):
        slot_bits = [int(b) for b in rng.integers(0, 2, 144)]
        _, received = npusch_slot(user.carrier, user, index, slot_bits, 40.0, rng)
        slots.append(received)
        bits.extend(slot_bits)
    return slots, bits


def check_rate_tracking():
    # A Msg3 whose frequency drifts at a constant rate, demodulated by the
    # base loop and with rate tracking. The rate must settle on the drift.
    rng = np.random.default_rng(1717)
    failures = 0
    for drift, loop_shift, rate_shift in RATE_RUNS:
        config = Config(loop_shift=loop_shift, rate_limit=RATE_CHECK_LIMIT, rate_shift=rate_shift)
        gains = (0.9, 0.7 * np.exp(1j))
        user = User(0, 0, 300, 2000, 6500.0, gains, 0.3, drift=drift)
        slots, bits = drifting_msg3(user, rng)
        runs = [Demodulator(config).run(0, user.freq, user.ta, 0xFFFF, slots),
                Demodulator(config, config.rate_limit, config.rate_shift).run(0, user.freq, user.ta, 0xFFFF, slots)]

        print(f"drift {drift:+.2f} units per slot, loop shift {loop_shift}, rate shift {rate_shift}")
        print("  slot   base residual  base fw error   residual   rate   fw error")
        for index in list(range(0, 12)) + list(range(15, RATE_CHECK_SLOTS, 8)):
            truth = user.freq * 3344.0 / 65536.0 + drift * (SLOT_SYMBOLS * index + PILOT_SYMBOL) / SLOT_SYMBOLS
            base_r, base_fw, _ = runs[0].trace[index]
            r, fw, rate = runs[1].trace[index]
            print(f"  {index + 1:4d}   {base_r:13d}  {base_fw - truth:13.2f}   {r:8d}  {rate / 256.0:5.2f}"
                  f"   {fw - truth:8.2f}")

        settled = [rate / 256.0 for _, _, rate in runs[1].trace[-RATE_SETTLED_SLOTS:]]
        error = abs(sum(settled) / len(settled) - drift)
        wrong = [sum(1 for a, b in zip(run.signs, bits) if a != b) for run in runs]
        print(f"  settled rate {sum(settled) / len(settled):+.3f} against {drift:+.3f}, "
              f"wrong bits {wrong[0]} base and {wrong[1]} with the rate")
        if error > RATE_TOLERANCE or wrong[1]:
            failures += 1
    return failures


# Settling of the fixed-point loop at every shift, driven by the residual that a
# constant drift leaves at each pilot, with drifts in rate units
SETTLING_LOOP_SHIFTS = (0, 1, 2)
SETTLING_DRIFTS = (300, -300, 1200, -1200)
SETTLING_NOISE = 30.0
SETTLING_SLOTS = 8000
SETTLING_WINDOW = 4096
SETTLING_BAND = 1.0
SETTLING_START = 1234.3
RESET_POLES = (0.824, 0.645)
RESET_SETTLING_SLOTS = 28


def wrap_angle(value):
    return (value + 32768.0) % 65536.0 - 32768.0


def settled_rate(loop_shift, rate_shift, drift, noise, rng):
    # The channel estimate holds the pilot's phase error, so r is the change of
    # that error from the previous pilot, plus noise
    loop = FrequencyLoop(round(SETTLING_START), loop_shift, RATE_LIMIT_MASK, rate_shift)
    previous = None
    rates = []
    for index in range(SETTLING_SLOTS):
        time = SLOT_SYMBOLS * index + PILOT_SYMBOL
        phase = SETTLING_START * time + drift * time * time / (2 * SLOT_SYMBOLS * (1 << FRACTION_BITS))
        error = wrap_angle(phase - loop.pilot_phase())
        r = 0
        if previous is not None:
            r = wrap16(round(wrap_angle(error - previous) + rng.normal(0.0, noise)))
        previous = error
        loop.correct(r)
        loop.advance(False)
        rates.append(loop.rate)
    return sum(rates[-SETTLING_WINDOW:]) / SETTLING_WINDOW


def linear_settling(loop_shift, rate_shift):
    # Frequency error w and rate error v of the loop without rounding, after a
    # unit step of the drift
    k = 2.0 ** -loop_shift
    g = 2.0 ** -min(rate_shift, RATE_SHIFT_MAX)
    poles = sorted(np.roots([1.0, -(2.0 - k - g * k / 2.0), 1.0 - k + g * k / 2.0]).real, reverse=True)
    w = 0.0
    v = 1.0
    last = 0
    for index in range(1, 4000):
        w, v = (1.0 - k - g * k / 2.0) * w + v, v - g * k * w
        if abs(v) > 0.01:
            last = index
    return poles, last + 1


def check_rate_settling():
    rng = np.random.default_rng(2718)
    failures = 0

    poles, slots = linear_settling(DEFAULTS.loop_shift, DEFAULTS.rate_shift)
    print(f"reset shifts {DEFAULTS.loop_shift} and {DEFAULTS.rate_shift}: poles {poles[0]:.3f} and {poles[1]:.3f}, "
          f"rate within 1% of a drift step after {slots} slots")
    if any(abs(a - b) > 0.0005 for a, b in zip(poles, RESET_POLES)) or slots != RESET_SETTLING_SLOTS:
        failures += 1

    print(f"mean rate minus drift over the last {SETTLING_WINDOW} of {SETTLING_SLOTS} slots, in rate units")
    print("  loop  rate    +300    -300   +1200   -1200    sum 300   sum 1200   zero drift, noise 30")
    worst = 0.0
    for loop_shift in SETTLING_LOOP_SHIFTS:
        for rate_shift in range(16):
            errors = [settled_rate(loop_shift, rate_shift, drift, 0.0, rng) - drift for drift in SETTLING_DRIFTS]
            noisy = settled_rate(loop_shift, rate_shift, 0, SETTLING_NOISE, rng)
            sums = (errors[0] + errors[1], errors[2] + errors[3])
            figures = errors + list(sums) + [noisy]
            worst = max(worst, max(abs(value) for value in figures))
            flag = ""
            if max(abs(value) for value in figures) > SETTLING_BAND:
                failures += 1
                flag = "  outside the band"
            print(f"  {loop_shift:4d}  {rate_shift:4d}  " + "  ".join(f"{value:+6.2f}" for value in errors) +
                  f"   {sums[0]:+8.2f}   {sums[1]:+8.2f}   {noisy:+8.2f}{flag}")
    print(f"  worst {worst:.2f} against a band of {SETTLING_BAND:.0f}")
    return failures

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

BUILDERS = (build_workload, build_reset_traffic, build_reset_short, build_reset_commit, build_reset_defaults,
            build_backpressure, build_hops, build_contexts, build_pilots, build_table, build_ranges)


def write_dmrs_table(folder, command):
    # phi(t) of each base sequence as 4-bit two's complement digits, tone 0 first
    with open(folder / "dmrs_phi.hex", "w") as handle:
        handle.write(f"// generated by {command}, do not edit\n")
        for row in DMRS_PHI:
            handle.write("".join(f"{int(value) & 0xF:x}" for value in row.split()) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--only", nargs="*", help="case names to build")
    parser.add_argument("--check-rate", action="store_true", help="check the rate tracking loop and stop")
    arguments = parser.parse_args()
    if arguments.check_rate:
        failures = check_rate_tracking() + check_rate_settling()
        return 1 if failures else 0
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    command = "python3 model/rach_model.py"
    write_dmrs_table(folder, command)
    for builder in BUILDERS:
        name = builder.__name__[len("build_"):]
        if arguments.only and name not in arguments.only:
            continue
        case = builder()
        case.check()
        case.write(folder, command)
        print(f"{case.name:14s} beats {len(case.beats):7d}  segments {len(case.segments):3d}  "
              f"detections {len(case.detections):3d}  msg3 {len(case.msg3):2d}  beats out {len(case.masks):5d}  "
              f"passes {case.detector.passes:4d}  truth ta/freq {case.worst_truth}  "
              f"LLRs inside the 8-bit range {case.llr_unsaturated}/{case.llr_values}")
    return 0


SHORT_STALL_ROUNDS = (((760, 870), {0: (2, 19), 1: (7, 26), 2: (13, 12), 3: (3, 21)}),
                      ((640, 700), {0: (5, 30), 1: (11, 40), 2: (20, 1), 3: (9, 33)}))


def build_short_stall(rounds=SHORT_STALL_ROUNDS):
    # Four carriers sent in bursts with slot starts 640 to 870 cycles apart,
    # and the LLR port stalled for 10 cycles less than a slot from 200 cycles
    # after the fourth slot starts. No data may be lost. Each round is one
    # occasion with two detections per carrier, one for each spacing.
    case = Case("short_stall", 1313)
    short_stalls(case, rounds)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


SHORT_STALL_LOOP_ROUNDS = (((700,), {0: (4,), 1: (15,), 2: (27,), 3: (38,)}),)


def build_short_stall_loop(rounds=SHORT_STALL_LOOP_ROUNDS):
    # The short stall at slot starts 700 cycles apart, with LOOP_MAX held to
    # the specification's 24 cycles
    case = Case("short_stall_loop", 1515)
    short_stalls(case, rounds)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_FIGURES, 0)
    case.op(OP_LOOP_BOUND, 24)
    case.end_phase()
    return case


def short_stalls(case, rounds):
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    for spacings, candidates in rounds:
        users = {c: [make_user(case, c, k, int(case.rng.integers(-6000, 6000)),
                               int(case.rng.integers(-12000, 12000)), 5000 + 400 * i)
                     for i, k in enumerate(candidates[c])] for c in range(CARRIERS)}
        found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]), PACE_BURST)
        expect_candidates(case, found, [(c, k) for c in range(CARRIERS) for k in candidates[c]])
        case.wait_detections()
        for i, spacing in enumerate(spacings):
            placements = [(c, find(case, found, c, candidates[c][i]), users[c][i]) for c in range(CARRIERS)]
            stalled_slots(case, spacing, 200, spacing - 10, placements)


# Slot spacing, slot count and LLR stalls (start, length) of each round of the
# stall-loop case, from the first slot start of the round
STALL_LOOP_ROUNDS = ((700, 10, ((3 * 700 + 130, 1100), (3 * 700 + 1380, 900)),
                      {0: 6, 1: 18, 2: 29, 3: 42}),
                     (1000, 8, ((2 * 1000 + 600, 2500),),
                      {0: 23, 1: 2, 2: 35, 3: 14}))


def mixed_slots(case, spacing, stalls, placements, slots):
    # Slots of four carriers interleaved beat by beat and mixed at random in
    # turn, each sent in one burst, with the LLR port stalled. The LLR values
    # are undefined from the slot in which the first stall of a slot or more
    # starts.
    case.op(OP_LLR_READY, READY_HIGH)
    records = [case.place(detection, user, slots) for _, detection, user in placements]
    long_stalls = [start for start, length in stalls if length >= spacing]
    if long_stalls:
        for record in records:
            case.op(OP_LLR_UNDEFINED, record, min(long_stalls) // spacing)

    events = []
    for slot in range(slots):
        parts = [case.msg3_slot_beats(record) for record in records]
        block = interleave(parts) if slot % 2 == 0 else shuffle_streams(parts, case.rng)
        events.append((slot * spacing, block))
    for start, length in stalls:
        events += [(start, (OP_LLR_READY, READY_LOW)), (start + length, (OP_LLR_READY, READY_HIGH))]
    case.timed(events)
    case.op(OP_WAIT_CYCLES, spacing)
    case.op(OP_WAIT_TONES)
    for record in records:
        case.wait_msg3(record)


# LOOP_MAX that the sequencer read on the stall-loop case before the payload
# hold queue
STALL_LOOP_BOUND = 2116


def build_stall_loop():
    return stall_loop_case("stall_loop", 24)


def build_stall_loop_bound():
    return stall_loop_case("stall_loop_bound", STALL_LOOP_BOUND)


def stall_loop_case(name, bound, rounds=STALL_LOOP_ROUNDS):
    # Four carriers whose beats are mixed, and the LLR port stalled for longer
    # than a slot: at slot starts 700 cycles apart for 1,100 cycles from just
    # ahead of the fourth slot's pilots, and again 150 cycles after that,
    # while the readers are still two slots back; at 1,000 cycles apart for
    # 2,500 cycles. LOOP_MAX is held to the given bound, the specification's
    # 24 cycles in the stall-loop run.
    case = Case(name, 1414)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    users = {c: [make_user(case, c, candidates[c], int(case.rng.integers(-6000, 6000)),
                           int(case.rng.integers(-12000, 12000)), 5000 + 400 * i)
                 for i, (_, _, _, candidates) in enumerate(rounds)] for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found, [(c, candidates[c]) for _, _, _, candidates in rounds for c in range(CARRIERS)])
    case.wait_detections()

    for i, (spacing, slots, stalls, candidates) in enumerate(rounds):
        placements = [(c, find(case, found, c, candidates[c]), users[c][i]) for c in range(CARRIERS)]
        mixed_slots(case, spacing, stalls, placements, slots)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_FIGURES, 0)
    case.op(OP_LOOP_BOUND, bound)
    case.end_phase()
    return case


# Slot spacing, slot count and LLR stalls (start, length) from the first slot
# start. At 700 cycles the port is ready for 560 cycles between the stalls. At
# 1,300 cycles it is ready for 2,001, the shortest time for which the
# specification's stall sum stays below a slot.
TWO_STALLS = (700, 10, ((3 * 700 + 200, 690), (3 * 700 + 200 + 690 + 560, 690)))
SPACED_STALLS = (1300, 12, ((3 * 1300 + 200, 690), (3 * 1300 + 200 + 690 + 2001, 690)))
STALL_CANDIDATES = {0: 8, 1: 21, 2: 33, 3: 45}


def stall_series(case, spacing, stalls, placements, slots):
    # Slots of four carriers in bursts at a steady pace, with the LLR port
    # stalled at the given cycles
    case.op(OP_LLR_READY, READY_HIGH)
    records = [(carrier, case.place(detection, user, slots)) for carrier, detection, user in placements]
    events = [(slot * spacing, slot_block(case, records)) for slot in range(slots)]
    for start, length in stalls:
        events += [(start, (OP_LLR_READY, READY_LOW)), (start + length, (OP_LLR_READY, READY_HIGH))]
    case.timed(events)
    case.op(OP_WAIT_CYCLES, spacing)
    case.op(OP_WAIT_TONES)
    for _, record in records:
        case.wait_msg3(record)


def stalls_case(name, seed, spacing, slots, stalls):
    # Four carriers in bursts at a steady pace and two LLR stalls, each
    # shorter than a slot. Every LLR is checked.
    case = Case(name, seed)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    users = {c: make_user(case, c, k, int(case.rng.integers(-6000, 6000)), int(case.rng.integers(-12000, 12000)),
                          5000 + 300 * c) for c, k in STALL_CANDIDATES.items()}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found, list(STALL_CANDIDATES.items()))
    case.wait_detections()
    placements = [(c, find(case, found, c, k), users[c]) for c, k in STALL_CANDIDATES.items()]
    stall_series(case, spacing, stalls, placements, slots)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


def build_two_stalls():
    return stalls_case("two_stalls", 1515, *TWO_STALLS)


def build_spaced_stalls():
    return stalls_case("spaced_stalls", 1616, *SPACED_STALLS)


# Placement flag of the script: the bench expects the Msg3 from the edge of
# the command's handshake
PLACE_EXACT = 2

# Cycles from the first beat of a burst to the first command's handshake
# when four placements follow the burst's start at once, read from the bench
MEET_DELAY = 0

# Offset of each carrier's slot start from its command, in cycles, for the
# four placements of each round. The Msg3 starts with that slot where the
# offset is positive and with the next slot otherwise, and an offset of 0 may
# go either way.
MEET_ROUNDS = ((-1, 0, 1, 2), (-3, 1, 0, -1), (0, -1, 2, 1), (-2, 2, -1, 0))
MEET_CANDIDATES = ({0: (8, 30), 1: (21, 3), 2: (33, 14), 3: (45, 27)},
                   {0: (19, 41), 1: (6, 35), 2: (24, 2), 3: (12, 39)})
MEET_SLOTS = 4
MEET_SPACING = 640


def placed_burst(parts, starts):
    # One burst in which part i begins at beat starts[i], the beats between
    # taken in turn from the parts already begun
    positions = [0] * len(parts)
    begun = []
    merged = []
    total = sum(len(part) for part in parts)
    turn = 0
    while len(merged) < total:
        due = [i for i in range(len(parts)) if i not in begun and starts[i] == len(merged)]
        live = [i for i in begun if positions[i] < len(parts[i])]
        if due:
            i = due[0]
            begun.append(i)
        elif live:
            i = live[turn % len(live)]
            turn += 1
        else:
            raise ValueError(f"burst has no beat for position {len(merged)}")
        merged.append(parts[i][positions[i]])
        positions[i] += 1
    return merged


def meeting_round(case, placements, offsets):
    # Four placements back to back while every carrier sends slots in bursts.
    # Carrier c's command comes 2c cycles after the first, so its slot start
    # goes to the beat of the first burst that gives it the planned offset.
    marks = [offset + 2 * c for c, offset in enumerate(offsets)]
    lead = -MEET_DELAY - min(marks)
    if lead < 0:
        raise ValueError(f"{case.name}: offsets {offsets} need the commands ahead of the burst")
    starts = [mark + MEET_DELAY + lead for mark in marks]
    early = [c for c, offset in enumerate(offsets) if offset > 0]

    first = len(case.ops)
    records = {c: case.place(detection, user, MEET_SLOTS) for c, detection, user in placements if c in early}
    parts = [case.msg3_slot_beats(records[c]) if c in early else case.idle_slot_beats(c) for c in range(CARRIERS)]
    case.tones(placed_burst(parts, starts), PACE_BURST)
    records.update({c: case.place(detection, user, MEET_SLOTS) for c, detection, user in placements
                    if c not in early})

    # Burst first, then the commands in carrier order, each expected by the
    # bench from its own handshake (PLACE_EXACT)
    ops = case.ops[first:]
    del case.ops[first:]
    places = {case.msg3[op[1]]["carrier"]: op for op in ops if op[0] == OP_PLACE}
    case.ops += [op for op in ops if op[0] != OP_PLACE]
    if lead:
        case.op(OP_WAIT_CYCLES, lead)
    case.ops += [(OP_PLACE, places[c][1], PLACE_EXACT, 0) for c in range(CARRIERS)]

    for k in range(1, MEET_SLOTS + 1):
        case.op(OP_WAIT_CYCLES, MEET_SPACING - (lead if k == 1 else 0))
        parts = []
        for c in range(CARRIERS):
            slot = k if c in early else k - 1
            parts.append(case.msg3_slot_beats(records[c]) if slot < MEET_SLOTS else case.idle_slot_beats(c))
        case.tones(merge_slots(parts), PACE_BURST)
    case.op(OP_WAIT_CYCLES, MEET_SPACING)
    case.op(OP_WAIT_TONES)
    for c in range(CARRIERS):
        case.wait_msg3(records[c])


def build_command_slot():
    # Placements that meet a slot start of their carrier at the tone port in
    # the cycle of the command, one cycle either side and further away
    case = Case("command_slot", 1717)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    for round_index, offsets in enumerate(MEET_ROUNDS):
        if round_index % 2 == 0:
            candidates = MEET_CANDIDATES[round_index // 2]
            users = {c: [make_user(case, c, k, int(case.rng.integers(-6000, 6000)),
                                   int(case.rng.integers(-12000, 12000)), 5000 + 400 * i)
                         for i, k in enumerate(candidates[c])] for c in range(CARRIERS)}
            found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]),
                               PACE_BURST)
            expect_candidates(case, found, [(c, k) for c in range(CARRIERS) for k in candidates[c]])
            case.wait_detections()
        i = round_index % 2
        placements = [(c, find(case, found, c, candidates[c][i]), users[c][i]) for c in range(CARRIERS)]
        meeting_round(case, placements, offsets)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_FIGURES, 0)
    case.op(OP_LOOP_BOUND, 24)
    case.end_phase()
    return case


# Carrier, slot spacing, Msg3 slots, and for each round the slots sent before
# the carrier is disabled and the cycles of the active loads of CTRL from the
# first slot start. Two slots are sent while the carrier is disabled.
ENABLE_CARRIER = 2
ENABLE_SPACING = 700
ENABLE_SLOTS = 6
ENABLE_ROUNDS = ((3, 1600, 3000), (5, 2950, 4350))
ENABLE_CANDIDATES = (17, 40)

# Cycles from the start of a write of CTRL to the load of the active
# registers, and that write's and its commit's whole time, read from the bench
ENABLE_COMMIT_DELAY = 141
ENABLE_COMMIT_TIME = 374


def build_enable_gap():
    # A Msg3 whose carrier is disabled for 1,400 cycles while its slots go on
    # arriving. Ingest drops the two slots sent meanwhile, so the slots that
    # it keeps form the whole Msg3 that the model demodulates. The bench's
    # own capture at the tone port takes the dropped slots, so the LLR values
    # are left unchecked from the first slot after the gap.
    case = Case("enable_gap", 1818)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    disabled = replace(config, enable=config.enable & ~(1 << ENABLE_CARRIER))
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    users = [make_user(case, ENABLE_CARRIER, k, int(case.rng.integers(-6000, 6000)),
                       int(case.rng.integers(-12000, 12000)), 5000 + 400 * i)
             for i, k in enumerate(ENABLE_CANDIDATES)]
    found = case.tones(case.occasion_beats(ENABLE_CARRIER, users, 2), PACE_BURST)
    expect_candidates(case, found, [(ENABLE_CARRIER, k) for k in ENABLE_CANDIDATES])
    case.wait_detections()

    for (kept, disable, enable), user, candidate in zip(ENABLE_ROUNDS, users, ENABLE_CANDIDATES):
        record = case.place(find(case, found, ENABLE_CARRIER, candidate), user, ENABLE_SLOTS)
        case.op(OP_LLR_UNDEFINED, record, kept)

        # Slots and commits in time order. A commit holds the script for its
        # whole time, which the next wait leaves out.
        events = [(k * ENABLE_SPACING, "slot", k) for k in range(ENABLE_SLOTS + 2)]
        events += [(disable - ENABLE_COMMIT_DELAY, "commit", disabled.enable),
                   (enable - ENABLE_COMMIT_DELAY, "commit", config.enable)]
        now = 0
        for time, kind, value in sorted(events):
            if time < now:
                raise ValueError(f"{case.name}: event at cycle {time} falls inside a commit")
            if time > now:
                case.op(OP_WAIT_CYCLES, time - now)
                now = time
            if kind == "commit":
                case.ring_write(REG_CTRL, value)
                case.op(OP_COMMIT)
                now += ENABLE_COMMIT_TIME
            elif kept <= value < kept + 2:
                case.model_reset_config(disabled)
                case.tones(case.idle_slot_beats(ENABLE_CARRIER), PACE_BURST)
                case.model_reset_config(config)
            else:
                case.tones(case.msg3_slot_beats(record), PACE_BURST)
        case.op(OP_WAIT_CYCLES, ENABLE_SPACING)
        case.op(OP_WAIT_TONES)
        case.wait_msg3(record)

    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_LOOP_BOUND, 24)
    case.end_phase()
    return case


# Recovery after a stall. Four carriers send 40-slot Msg3s with each slot's
# beats in one burst, the carriers mixed at random, and the LLR port stalls
# twice, each time for less than a slot: first from about 200 cycles after the
# fourth slot starts, then again after the given ready time.
RECOVER_SLOTS = 40
RECOVER = (700, 200, 546, 15590, 477)
RECOVER_DRAWS = 3
RECOVER_DRAW_SLOTS = 36
RECOVER_PACE = (700, 200, 690, 16 * 700, 690)
RECOVER_CLOSE = (640, 200, 630, 16 * 640, 630)
RECOVER_CLOSE_PACE = (640, 200, 630, 22 * 640, 630)


def recover_round(case, slots, spacing, start, first, ready, second, pacing=PACE_BURST, idle=(0, 0, 0, 0)):
    # Idle slots ahead of the round set the carriers' slot counts apart
    for carrier, count in enumerate(idle):
        for _ in range(count):
            case.tones(case.idle_slot_beats(carrier), PACE_BURST)
            case.op(OP_WAIT_TONES)
            case.op(OP_WAIT_CYCLES, spacing)
    users = {c: make_user(case, c, int(case.rng.integers(0, 48)), int(case.rng.integers(-6000, 6000)),
                          int(case.rng.integers(-12000, 12000)), 5000 + 300 * c) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found, [(c, users[c].candidate) for c in range(CARRIERS)])
    case.wait_detections()

    case.op(OP_LLR_READY, READY_HIGH)
    records = [case.place(find(case, found, c, users[c].candidate), users[c], slots) for c in range(CARRIERS)]
    events = []
    for slot in range(slots):
        parts = [case.msg3_slot_beats(record) for record in records]
        events.append((slot * spacing, shuffle_streams(parts, case.rng)))
    stall = 3 * spacing + start
    for begin, length in ((stall, first), (stall + first + ready, second)):
        events += [(begin, (OP_LLR_READY, READY_LOW)), (begin + length, (OP_LLR_READY, READY_HIGH))]
    case.timed(events, pacing)
    case.op(OP_WAIT_CYCLES, spacing)
    case.op(OP_WAIT_TONES)
    for record in records:
        case.wait_msg3(record)


def recover_case(name, seed, slots, rounds):
    case = Case(name, seed)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    for round_plan in rounds(case):
        recover_round(case, slots, *round_plan)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


def build_recover():
    # Slot starts 700 cycles apart, stalls of 546 and 477 cycles 15,590 apart
    return recover_case("recover", 1717, RECOVER_SLOTS, lambda case: [RECOVER])


def recover_draws(name, seed):
    # Three draws of 36-slot Msg3s at random stall starts and lengths of 370
    # to 580 cycles
    def rounds(case):
        spacing, start, _, ready, _ = RECOVER
        return [(spacing, start + int(case.rng.integers(-100, 101)), int(case.rng.integers(370, 581)), ready,
                 int(case.rng.integers(370, 581))) for _ in range(RECOVER_DRAWS)]
    return recover_case(name, seed, RECOVER_DRAW_SLOTS, rounds)


def build_recover_draws_1():
    return recover_draws("recover_draws_1", 1818)


def build_recover_draws_2():
    return recover_draws("recover_draws_2", 1819)


def build_recover_draws_3():
    return recover_draws("recover_draws_3", 1820)


def build_recover_pace():
    # Slot starts 700 cycles apart, two stalls of 10 cycles less than a slot
    # separated by the recovery time of the LLR port
    return recover_case("recover_pace", 1919, RECOVER_SLOTS, lambda case: [RECOVER_PACE])


def build_recover_close():
    # The same at slot starts 640 cycles apart
    return recover_case("recover_close", 72, RECOVER_SLOTS, lambda case: [RECOVER_CLOSE])


def build_recover_close_pace():
    # Slot starts 640 cycles apart, two stalls of 10 cycles less than a slot
    # separated by the recovery time of the LLR port at that pace, with each
    # slot in one burst and then paced at random
    return recover_case("recover_close_pace", 60, RECOVER_SLOTS,
                        lambda case: [RECOVER_CLOSE_PACE, RECOVER_CLOSE_PACE + (PACE_RANDOM,)])


def build_recover_close_counts():
    # The same in bursts with the carriers' slot counts set apart, so that
    # their slots of one number lie in different buffers
    return recover_case("recover_close_counts", 61, RECOVER_SLOTS,
                        lambda case: [RECOVER_CLOSE_PACE + (PACE_BURST, (0, 1, 2, 1))])


# Two stalls shorter than a slot with the carriers' slots offset by fractions
# of a slot. Each carrier starts its Msg3 at its own cycle, and its slots then
# follow 640 cycles apart in one burst each, so that the carriers' bursts
# fall at different points of a slot and a later slot of one carrier shares
# the buffer of a slot that another carrier's reader has not finished. A
# round gives each carrier's first slot start, the start of the first stall
# and its length, the ready time and the length of the second stall, all in
# cycles from the earliest first slot start.
OFFSET_SPACING = 640
OFFSET_SLOTS = 64
OFFSET_STALLS = ((1162, 0, 1886, 868), 2201, 630, 16102, 333)
OFFSET_PAIRS = ((0, 290, 1274, 1748), 2201, 637, 23 * 640, 441)
OFFSET_DRAW_SLOTS = 40
OFFSET_DRAWS = 2


def offset_round(case, slots, starts, stall, first, ready, second):
    users = {c: make_user(case, c, int(case.rng.integers(0, 48)), int(case.rng.integers(-6000, 6000)),
                          int(case.rng.integers(-12000, 12000)), 5000 + 300 * c) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found, [(c, users[c].candidate) for c in range(CARRIERS)])
    case.wait_detections()

    case.op(OP_LLR_READY, READY_HIGH)
    records = [case.place(find(case, found, c, users[c].candidate), users[c], slots) for c in range(CARRIERS)]
    events = []
    for slot in range(slots):
        for c in range(CARRIERS):
            events.append((starts[c] + slot * OFFSET_SPACING, case.msg3_slot_beats(records[c])))
    for begin, length in ((stall, first), (stall + first + ready, second)):
        events += [(begin, (OP_LLR_READY, READY_LOW)), (begin + length, (OP_LLR_READY, READY_HIGH))]
    case.timed(events)
    case.op(OP_WAIT_CYCLES, OFFSET_SPACING)
    case.op(OP_WAIT_TONES)
    for record in records:
        case.wait_msg3(record)


def offset_case(name, seed, slots, rounds):
    case = Case(name, seed)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    for round_plan in rounds(case):
        offset_round(case, slots, *round_plan)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


def build_offset_stalls():
    # Stalls of 630 and 333 cycles, 16,102 ready cycles apart, with first
    # slot starts at 0, 868, 1,162 and 1,886 cycles on carriers 1, 3, 0 and 2
    return offset_case("offset_stalls", 3939, OFFSET_SLOTS, lambda case: [OFFSET_STALLS])


def build_offset_pairs():
    # Stalls of 637 and 441 cycles, 23 slots apart, with first slot starts
    # at 0, 290, 1,274 and 1,748 cycles
    return offset_case("offset_pairs", 3940, OFFSET_SLOTS, lambda case: [OFFSET_PAIRS])


def offset_draws(name, seed):
    # Two draws of 40-slot Msg3s with each carrier's first slot start at
    # random within two slots, a first stall of 600 to 639 cycles from 160 to
    # 320 cycles after the fourth slot of the earliest carrier, and a second
    # of 300 to 639 cycles 22 slots after the end of the first
    def rounds(case):
        plans = []
        for _ in range(OFFSET_DRAWS):
            starts = [int(case.rng.integers(0, 2 * OFFSET_SPACING)) for _ in range(CARRIERS)]
            starts = tuple(start - min(starts) for start in starts)
            plans.append((starts, 3 * OFFSET_SPACING + int(case.rng.integers(160, 321)),
                          int(case.rng.integers(600, 640)), 22 * OFFSET_SPACING, int(case.rng.integers(300, 640))))
        return plans
    return offset_case(name, seed, OFFSET_DRAW_SLOTS, rounds)


def build_offset_draws_1():
    return offset_draws("offset_draws_1", 5000)


def build_offset_draws_2():
    return offset_draws("offset_draws_2", 5008)


def build_offset_draws_3():
    return offset_draws("offset_draws_3", 5025)


def build_offset_draws_4():
    return offset_draws("offset_draws_4", 5026)


def build_offset_draws_5():
    return offset_draws("offset_draws_5", 5030)


# One stall of llr_tready shorter than a slot at slot starts 640 cycles apart.
# Four carriers send 14-slot Msg3s with the carriers' beats mixed at random,
# and the port is stalled once from about 178 cycles after the fourth slot
# starts. Each draw takes its own seed for the mixing, the stall's start and
# its length. The first draws of each case lost data, or had the combiner read
# an estimate while it was written, with the payload buffers rotating by slot
# half, and the others are random. In the paced draw the tone source leaves
# random gaps between the beats instead of sending each slot in one burst. A
# case holds at most five draws, which the tone source's 65,536 beats allow.
STALL_DRAW_SPACING = 640
STALL_DRAW_SLOTS = 14
STALL_DRAW_LENGTHS = (600, 639)
STALL_DRAW_STARTS = (160, 196)
STALL_DRAWS_1 = (42, 121, 76, 134, 163)
STALL_DRAWS_2 = (115, 101, 7, 58)
STALL_DRAW_PACED = (1, (478, 478), (178, 178))


def stall_draw(case, seed, pacing=PACE_BURST, lengths=STALL_DRAW_LENGTHS, starts=STALL_DRAW_STARTS):
    draw = np.random.default_rng(seed)
    spacing = STALL_DRAW_SPACING
    users = {c: make_user(case, c, int(case.rng.integers(0, 48)), int(case.rng.integers(-6000, 6000)),
                          int(case.rng.integers(-12000, 12000)), 5000 + 300 * c) for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, [users[c]], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found, [(c, users[c].candidate) for c in range(CARRIERS)])
    case.wait_detections()

    case.op(OP_LLR_READY, READY_HIGH)
    records = [case.place(find(case, found, c, users[c].candidate), users[c], STALL_DRAW_SLOTS)
               for c in range(CARRIERS)]
    events = []
    for slot in range(STALL_DRAW_SLOTS):
        parts = [case.msg3_slot_beats(record) for record in records]
        events.append((slot * spacing, shuffle_streams(parts, draw)))
    start = 3 * spacing + int(draw.integers(starts[0], starts[1] + 1))
    length = int(draw.integers(lengths[0], lengths[1] + 1))
    events += [(start, (OP_LLR_READY, READY_LOW)), (start + length, (OP_LLR_READY, READY_HIGH))]
    case.timed(events, pacing)
    case.op(OP_WAIT_CYCLES, spacing)
    case.op(OP_WAIT_TONES)
    for record in records:
        case.wait_msg3(record)


def stall_draws_case(name, seed, draws, paced):
    case = Case(name, seed)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    for draw in draws:
        stall_draw(case, draw)
    for draw, lengths, starts in paced:
        stall_draw(case, draw, PACE_RANDOM, lengths, starts)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


def build_short_stall_draws_1():
    return stall_draws_case("short_stall_draws_1", 2424, STALL_DRAWS_1, ())


def build_short_stall_draws_2():
    return stall_draws_case("short_stall_draws_2", 2425, STALL_DRAWS_2, (STALL_DRAW_PACED,))


# Loop after one stall shorter than a slot. Each draw places a 10-slot Msg3 on
# four carriers at slot starts 700 cycles apart, each slot in one burst with
# the carriers' beats mixed at random, and stalls the LLR port once for 600 to
# 690 cycles from 200 cycles after the fourth slot starts. Two draws share an
# occasion with two detections per carrier. LOOP_MAX is cleared ahead of each
# draw and read after its Msg3s against the bound of that draw, the figure
# that the sequencer read on it before the payload hold queue.
LOOP_DRAW_SLOTS = 10
LOOP_DRAW_SPACING = 700
LOOP_DRAW_START = 200
LOOP_DRAW_BOUNDS = {
    "short_stall_loop_draws_1": (1034, 1059, 1047, 1057, 1057, 1042, 1051, 1062),
    "short_stall_loop_draws_2": (1043, 1042, 1048, 1057, 1054, 1050, 1043, 1060),
    "short_stall_loop_draws_3": (1041, 1065, 1070, 1055, 1052, 1058, 1060, 1065),
    "short_stall_loop_draws_4": (1046, 1042, 1058, 1048, 1065, 1060, 1059, 1036),
    "short_stall_loop_draws_5": (1055, 1055, 1050, 1041, 1067, 1068, 1055, 1039),
    "short_stall_loop_draws_6": (1040, 1041, 1037, 1057, 1054, 1039, 1043, 1027),
}


def loop_draw(case, placements, length):
    case.op(OP_LLR_READY, READY_HIGH)
    records = [case.place(detection, user, LOOP_DRAW_SLOTS) for detection, user in placements]
    events = []
    for slot in range(LOOP_DRAW_SLOTS):
        parts = [case.msg3_slot_beats(record) for record in records]
        events.append((slot * LOOP_DRAW_SPACING, shuffle_streams(parts, case.rng)))
    start = 3 * LOOP_DRAW_SPACING + LOOP_DRAW_START
    events += [(start, (OP_LLR_READY, READY_LOW)), (start + length, (OP_LLR_READY, READY_HIGH))]
    case.timed(events)
    case.op(OP_WAIT_CYCLES, LOOP_DRAW_SPACING)
    case.op(OP_WAIT_TONES)
    for record in records:
        case.wait_msg3(record)


def loop_draws_case(name, seed):
    case = Case(name, seed)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config)
    case.op(OP_RPT_READY, READY_HIGH)
    bounds = LOOP_DRAW_BOUNDS[name]
    for pair in range(0, len(bounds), 2):
        users = {c: [make_user(case, c, int(k), int(case.rng.integers(-6000, 6000)),
                               int(case.rng.integers(-12000, 12000)), 5000 + 400 * i)
                     for i, k in enumerate(case.rng.choice(48, 2, replace=False))] for c in range(CARRIERS)}
        found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]), PACE_BURST)
        expect_candidates(case, found, [(c, user.candidate) for c in range(CARRIERS) for user in users[c]])
        case.wait_detections()
        for i, bound in enumerate(bounds[pair:pair + 2]):
            case.configure(config, clear_stats=True)
            placements = [(find(case, found, c, users[c][i].candidate), users[c][i]) for c in range(CARRIERS)]
            loop_draw(case, placements, int(case.rng.integers(600, 691)))
            case.op(OP_WAIT_QUIET, 1000)
            case.op(OP_LOOP_BOUND, bound)
    case.op(OP_EXPECT_STATUS, 0)
    case.end_phase()
    return case


def build_short_stall_loop_draws_1():
    return loop_draws_case("short_stall_loop_draws_1", 3501)


def build_short_stall_loop_draws_2():
    return loop_draws_case("short_stall_loop_draws_2", 3502)


def build_short_stall_loop_draws_3():
    return loop_draws_case("short_stall_loop_draws_3", 3503)


def build_short_stall_loop_draws_4():
    return loop_draws_case("short_stall_loop_draws_4", 3504)


def build_short_stall_loop_draws_5():
    return loop_draws_case("short_stall_loop_draws_5", 3505)


def build_short_stall_loop_draws_6():
    return loop_draws_case("short_stall_loop_draws_6", 3506)


# ------------------------------------------------------------------------------
# Beat-exact timelines
# ------------------------------------------------------------------------------

# Slot starts of one carrier may come this close and no closer
PAYLOAD_PACE = 640


def beat_timeline(case, chunks, pace=PAYLOAD_PACE):
    # Chunks of beats (cycle, beats) at one beat per cycle from their cycle.
    # Chunks may not meet, and two runs of beats are at least two cycles
    # apart, because the tone source idles a cycle between segments.
    placed = {}
    for cycle, beats in chunks:
        for k, beat in enumerate(beats):
            if cycle + k in placed:
                raise ValueError(f"{case.name}: two beats in cycle {cycle + k}")
            placed[cycle + k] = beat
    cycles = sorted(placed)

    starts = {}
    for cycle in cycles:
        user = placed[cycle][0]
        carrier = (user >> 14) & 3
        if (user >> 6) & 7 == 0 and user & 15 == 0:
            if carrier in starts and cycle - starts[carrier] < pace:
                raise ValueError(f"{case.name}: carrier {carrier} slot starts {cycle - starts[carrier]} cycles apart")
            starts[carrier] = cycle

    events = []
    run = []
    for index, cycle in enumerate(cycles):
        run.append(placed[cycle])
        following = cycles[index + 1] if index + 1 < len(cycles) else None
        if following == cycle + 1:
            continue
        if following is not None and following == cycle + 2:
            raise ValueError(f"{case.name}: runs of beats one cycle apart at cycle {cycle + 1}")
        events.append((cycle + 1 - len(run) - cycles[0], run))
        run = []
    case.timed(events)


def parts_of(beats):
    # Symbols 0 to 2, the pilot, and symbols 4 to 6 of one slot
    return beats[:36], beats[36:48], beats[48:]


# Rounds of the close-pilots case. Each gives carrier C0 last pilot tones
# 84 cycles apart (a late pilot, symbols 4 to 6, then the next slot's symbols 0
# to 3 at once) while C2 and C3 have moved their ingest into the next slot and
# C1 brings its pilot just ahead of theirs.
# The gaps are idle cycles between the C1 pilot and the C2 group, the C2 and
# C3 groups, and the C3 and C0 groups, and the roles map to carriers in turn.
CLOSE_ROUNDS = (((0, 0, 0), (0, 1, 2, 3)),
                ((0, 0, 12), (0, 1, 2, 3)),
                ((0, 12, 0), (0, 1, 2, 3)),
                ((0, 24, 0), (0, 1, 2, 3)),
                ((0, 36, 0), (0, 1, 2, 3)),
                ((6, 0, 24), (0, 1, 2, 3)),
                ((0, 0, 0), (2, 3, 0, 1)),
                ((0, 12, 0), (1, 2, 3, 0)))
CLOSE_CANDIDATES = ({0: (8, 30, 19), 1: (21, 3, 41), 2: (33, 14, 6), 3: (45, 27, 12)},
                    {0: (24, 2, 39), 1: (35, 17, 10), 2: (44, 28, 4), 3: (16, 38, 25)},
                    {0: (11, 36, 1), 1: (26, 7, 46), 2: (20, 42, 9), 3: (3, 31, 18)})
CLOSE_SLOTS = 4


def close_round(case, placements, gaps, roles, pair=False):
    # Cycle 0 is the end of the C2 pilot. C0's slot 1 ends with its pilot at
    # cycle 87 plus the gaps and goes on into slot 2 at once. With pair set,
    # C3 does the same right ahead of C0.
    c0, c1, c2, c3 = roles
    g1, g2, g3 = gaps
    records = {c: case.place(detection, user, CLOSE_SLOTS) for c, detection, user in placements}
    slots = {c: [parts_of(case.msg3_slot_beats(records[c])) for _ in range(CLOSE_SLOTS)] for c in range(CARRIERS)}
    c3_next = slots[c3][2][0] + slots[c3][2][1] if pair else slots[c3][2][0][:1]
    c3_rest = slots[c3][2][2] if pair else slots[c3][2][0][1:] + slots[c3][2][1] + slots[c3][2][2]

    c2_pilot = -11 + g1
    c3_pilot = c2_pilot + 49 + g2
    c0_pilot = c3_pilot + 48 + len(c3_next) + g3
    c0_next = c0_pilot + 48
    chunks = []

    # Slot 0 of every carrier in one burst, long before
    first = merge_slots([head + pilot + tail for head, pilot, tail in (slots[c][0] for c in range(CARRIERS))])
    chunks.append((-1800, first))

    # Slot 1 heads, each at least a pace ahead of its carrier's slot 2 start
    head_cycles = {c1: -700, c2: -640, c3: -580, c0: -520}
    for c, cycle in head_cycles.items():
        chunks.append((cycle, slots[c][1][0]))

    # The window, one beat per cycle
    chunks.append((c2_pilot - 12 - g1, slots[c1][1][1]))
    chunks.append((c2_pilot, slots[c2][1][1] + slots[c2][1][2] + slots[c2][2][0][:1]))
    chunks.append((c3_pilot, slots[c3][1][1] + slots[c3][1][2] + c3_next))
    chunks.append((c0_pilot, slots[c0][1][1] + slots[c0][1][2] + slots[c0][2][0] + slots[c0][2][1]
                   + slots[c0][2][2]))
    c1_tail = c0_next + 84
    chunks.append((c1_tail, slots[c1][1][2]))

    # The rest of slot 2 and slot 3, each a pace or more after its slot start
    c1_start = head_cycles[c1] + PAYLOAD_PACE + 300
    chunks.append((c1_tail + 100, slots[c2][2][0][1:] + slots[c2][2][1] + slots[c2][2][2]))
    chunks.append((c1_tail + 200, c3_rest))
    chunks.append((max(c1_start, c1_tail + 300), sum(slots[c1][2], [])))
    third = [(c2, c2_pilot + 48 + PAYLOAD_PACE), (c3, c3_pilot + 48 + PAYLOAD_PACE + 90),
             (c0, c0_next + PAYLOAD_PACE + 180), (c1, max(c1_start, c1_tail + 300) + PAYLOAD_PACE)]
    for c, cycle in third:
        chunks.append((cycle, sum(slots[c][3], [])))

    beat_timeline(case, chunks)
    case.op(OP_WAIT_CYCLES, PAYLOAD_PACE)
    case.op(OP_WAIT_TONES)
    for c in range(CARRIERS):
        case.wait_msg3(records[c])
    case.op(OP_FIGURES, 0)


def close_case(name, seed, rounds, pair):
    # Four Msg3s at one beat per cycle with llr_tready high and slot starts of
    # every carrier at least 640 cycles apart, arranged so that one carrier's
    # last pilot tones come 84 cycles apart while others keep the sequencer's
    # turn. Every loop must stay within the specification's 24 cycles and
    # every LLR must be right.
    case = Case(name, seed)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    per_occasion = len(CLOSE_CANDIDATES[0][0])
    for round_index, (gaps, roles) in enumerate(rounds):
        i = round_index % per_occasion
        if i == 0:
            candidates = CLOSE_CANDIDATES[round_index // per_occasion]
            users = {c: [make_user(case, c, k, int(case.rng.integers(-6000, 6000)),
                                   int(case.rng.integers(-12000, 12000)), 5000 + 300 * n)
                         for n, k in enumerate(candidates[c])] for c in range(CARRIERS)}
            found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]),
                               PACE_BURST)
            expect_candidates(case, found, [(c, k) for c in range(CARRIERS) for k in candidates[c]])
            case.wait_detections()
        placements = [(c, find(case, found, c, candidates[c][i]), users[c][i]) for c in range(CARRIERS)]
        close_round(case, placements, gaps, roles, pair)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_LOOP_BOUND, 24)
    case.end_phase()
    return case


def build_close_pilots():
    return close_case("close_pilots", 2121, CLOSE_ROUNDS, False)


# Rounds of the close-pilot-pairs case: C3 and then C0 each bring their last
# pilot tones 84 cycles apart, back to back or with the given gap between
CLOSE_PAIR_ROUNDS = (((0, 0, 0), (0, 1, 2, 3)),
                     ((0, 12, 0), (0, 1, 2, 3)),
                     ((6, 0, 0), (1, 2, 3, 0)),
                     ((0, 0, 12), (0, 1, 2, 3)),
                     ((0, 12, 12), (2, 3, 0, 1)),
                     ((6, 0, 12), (1, 2, 3, 0)))


def build_close_pilot_pairs():
    return close_case("close_pilot_pairs", 2323, CLOSE_PAIR_ROUNDS, True)


# Hold queue under loop results in consecutive cycles. Carrier R starts its
# Msg3 a slot after the other three, so its slot count stays one behind
# theirs and its slots lie in other buffers. In every slot the other three
# carriers' symbols 4 to 6 follow the pilots beat by beat into the buffer
# that their own symbol 0 runs read, so every read of those runs meets a
# write. In the first slots R's pilot comes first with LEAD of the others'
# head beats after it, then the others' pilots beat by beat. In the later
# slots the four pilots go beat by beat with R at the given position, so that
# the four last pilot tones and loop results come in consecutive cycles.
HOLD_LEADS = (0, 8, 16, 32)
HOLD_POSITIONS = (0, 1, 2, 3)
HOLD_CANDIDATES = {0: (5, 29, 17), 1: (18, 40, 2), 2: (31, 9, 45), 3: (44, 22, 33)}

# Rounds of four Msg3s started together, at slot starts 700 cycles apart.
# One stall of llr_tready, 10 cycles shorter than a slot, ends the given
# cycles after the last pilot tones of slot 3, so that the readers are at the
# symbols 0 to 2 of slot 2 when slot 3's loop results come. Carrier 0's count
# is still a slot behind, so the other readers' slot 2 shares its buffer with
# carrier 0's slot 3, whose symbols 4 to 6 come last.
HOLD_SPACING = 700
HOLD_SLOTS = 6
HOLD_STALL_SLOT = 3
HOLD_STALL_ENDS = (-12, 4)


def hold_slot(parts, late):
    # One slot of four carriers with the heads and pilots beat by beat. The
    # late carrier's ingest counts one slot less than the others', so its
    # slot lies in another buffer and its symbols 4 to 6 follow the others'
    # at the end.
    others = [c for c in range(CARRIERS) if c != late]
    heads = interleave([part[0] for part in parts])
    pilots = interleave([part[1] for part in parts])
    tails = interleave([parts[c][2] for c in others])
    return heads + pilots + tails + parts[late][2]


def hold_round(case, placements, late):
    others = [c for c in range(CARRIERS) if c != late]
    layouts = [("lead", lead) for lead in HOLD_LEADS] + [("position", position) for position in HOLD_POSITIONS]
    slots = len(layouts) + 1
    records = {c: case.place(detection, user, slots if c != late else slots - 1) for c, detection, user in placements}
    events = []
    for k in range(slots):
        parts = {c: parts_of(case.msg3_slot_beats(records[c])) for c in others}
        heads = interleave([parts[c][0] for c in others])
        pilots = [parts[c][1] for c in others]
        tails = interleave([parts[c][2] for c in others])
        if k == 0:
            events.append((0, heads + interleave(pilots) + tails))
            continue
        kind, value = layouts[k - 1]
        head, pilot, tail = parts_of(case.msg3_slot_beats(records[late]))
        if kind == "lead":
            split = len(heads) - value
            beats = head + heads[:split] + pilot + heads[split:] + interleave(pilots)
        else:
            beats = head + heads + interleave(pilots[:value] + [pilot] + pilots[value:])
        events.append((k * PAYLOAD_PACE, beats + tails + tail))
    case.timed(events)
    case.op(OP_WAIT_CYCLES, PAYLOAD_PACE)
    case.op(OP_WAIT_TONES)
    for c in range(CARRIERS):
        case.wait_msg3(records[c])


def build_hold_queue():
    # Loop results of four carriers in consecutive cycles while a run reads
    # a buffer that ingest writes on every read. No payload read may be
    # refused while the hold queue has room, and the queue never overflows.
    case = Case("hold_queue", 2222)
    config = Config(cells=TEST_CELLS, reps=(1, 1, 1, 1), demap_shift=13)
    case.configure(config, clear_stats=True)
    case.op(OP_RPT_READY, READY_HIGH)
    case.op(OP_LLR_READY, READY_HIGH)
    users = {c: [make_user(case, c, k, int(case.rng.integers(-6000, 6000)), int(case.rng.integers(-12000, 12000)),
                           4800 + 300 * n) for n, k in enumerate(HOLD_CANDIDATES[c])] for c in range(CARRIERS)}
    found = case.tones(interleave([case.occasion_beats(c, users[c], 2) for c in range(CARRIERS)]), PACE_BURST)
    expect_candidates(case, found, [(c, k) for c in range(CARRIERS) for k in HOLD_CANDIDATES[c]])
    case.wait_detections()

    placements = [(c, find(case, found, c, HOLD_CANDIDATES[c][0]), users[c][0]) for c in range(CARRIERS)]
    hold_round(case, placements, 0)

    for round_index, end in enumerate(HOLD_STALL_ENDS):
        records = [case.place(find(case, found, c, HOLD_CANDIDATES[c][round_index + 1]), users[c][round_index + 1],
                              HOLD_SLOTS) for c in range(CARRIERS)]
        events = [(k * HOLD_SPACING, hold_slot([parts_of(case.msg3_slot_beats(record)) for record in records], 0))
                  for k in range(HOLD_SLOTS)]
        last_pilot = HOLD_STALL_SLOT * HOLD_SPACING + CARRIERS * 48 - 1
        stall_end = last_pilot + end
        events += [(stall_end - HOLD_SPACING + 10, (OP_LLR_READY, READY_LOW)), (stall_end, (OP_LLR_READY, READY_HIGH))]
        case.timed(events)
        case.op(OP_WAIT_CYCLES, HOLD_SPACING)
        case.op(OP_WAIT_TONES)
        for record in records:
            case.wait_msg3(record)
    case.op(OP_WAIT_QUIET, 1000)
    case.op(OP_EXPECT_STATUS, 0)
    case.op(OP_FIGURES, 0)
    case.end_phase()
    return case


# The assertion bench's own cases, which the sign-off's bench does not run
BUILDERS += (build_long_stall, build_short_stall, build_stall_loop, build_stall_loop_bound, build_short_stall_loop,
              build_two_stalls, build_spaced_stalls, build_recover,
              build_recover_draws_1, build_recover_draws_2, build_recover_draws_3, build_recover_pace,
              build_recover_close, build_command_slot, build_enable_gap, build_close_pilots,
              build_hold_queue, build_close_pilot_pairs, build_short_stall_draws_1,
              build_short_stall_draws_2, build_recover_close_pace,
              build_recover_close_counts,
              build_short_stall_loop_draws_1, build_short_stall_loop_draws_2, build_short_stall_loop_draws_3,
              build_short_stall_loop_draws_4, build_short_stall_loop_draws_5, build_short_stall_loop_draws_6,
              build_offset_stalls, build_offset_pairs, build_offset_draws_1, build_offset_draws_2,
              build_offset_draws_3, build_offset_draws_4, build_offset_draws_5)


if __name__ == "__main__":
    sys.exit(main())
