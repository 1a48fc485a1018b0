#!/usr/bin/env python3
# ============================================================================
# mcdi_model.py
# Bit-exact reference model of the deinterlacer
# ============================================================================

import argparse
import math
import os
import sys
import zlib
from dataclasses import dataclass

# The model makes no BLAS calls, so keep the BLAS thread pool to one thread
# to avoid idle workers taking cores from the other jobs on the machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

# ============================================================================
# Constants
# ============================================================================

TILE = 32
TILE_WIDTH = 64
POINTS = TILE * TILE
PAD_VALUE = 64

WINDOW_BITS = 10
TWIDDLE_ONE = 4096
TWIDDLE_SHIFT = 13

NORM_BITS = 14
CORDIC_STEPS = 12
CORDIC_START = 1243
UNIT_LIMIT = 2047
UNIT_SCALE = 16

CANDIDATES = 8
SAMPLE_MIN = 4
SAMPLE_MAX = 1019
NOT_SCORED = 1 << 20


def rev5(value):
    result = 0
    for bit in range(5):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def signed5(value):
    return value - 32 if value >= 16 else value


# The window and twiddle formulas are evaluated in floating point. Every
# argument of floor lies at least 0.01 from an integer, so float error cannot
# change a table value.
WINDOW = np.array(
    [math.floor(256 * (0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / 32)) + 0.5)
     for i in range(TILE)], dtype=np.int64)
WINDOW_2D = np.outer(WINDOW, WINDOW)

TWIDDLE_RE = np.array(
    [math.floor(TWIDDLE_ONE * math.cos(2 * math.pi * t / 32) + 0.5) for t in range(16)],
    dtype=np.int64)
TWIDDLE_IM = np.array(
    [math.floor(-TWIDDLE_ONE * math.sin(2 * math.pi * t / 32) + 0.5) for t in range(16)],
    dtype=np.int64)

REV5 = np.array([rev5(v) for v in range(32)], dtype=np.int64)

# ============================================================================
# Test pattern
# ============================================================================

MASK32 = 0xFFFFFFFF


# The hash gives values 64..959 (1023 * 7 >> 3 = 895 above the base), one
# more than the range quoted beside the formula. The formula is followed.
def pattern(seed, x, y):
    x = (np.asarray(x, dtype=np.int64) & MASK32).astype(np.uint64)
    y = (np.asarray(y, dtype=np.int64) & MASK32).astype(np.uint64)
    h = (x * np.uint64(0x9E3779B1)) & np.uint64(MASK32)
    h = (h + ((y * np.uint64(0x85EBCA77)) & np.uint64(MASK32))) & np.uint64(MASK32)
    h = (h + np.uint64((seed * 0xC2B2AE3D) & MASK32)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & np.uint64(MASK32)
    h ^= h >> np.uint64(12)
    h = (h * np.uint64(0x297A2D39)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    return (64 + (((h >> np.uint64(22)) * np.uint64(7)) >> np.uint64(3))).astype(np.int64)


def pattern_scalar(seed, x, y):
    h = ((x & MASK32) * 0x9E3779B1 + (y & MASK32) * 0x85EBCA77 + seed * 0xC2B2AE3D) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    h = (h * 0x297A2D39) & MASK32
    h ^= h >> 15
    return 64 + (((h >> 22) * 7) >> 3)


@dataclass(frozen=True)
class Case:
    seed: int
    width: int
    lines: int
    cur_bottom: int
    split: int
    v1x: int
    v1y: int
    v2x: int
    v2y: int
    field: int
    content: int = 0

    @property
    def cols(self):
        return -(-self.width // TILE_WIDTH)

    @property
    def rows(self):
        return -(-self.lines // TILE)

    # Texture cases keep the ten-word parameter file
    def params(self):
        words = [self.seed, self.width, self.lines, self.cur_bottom, self.split,
                 self.v1x, self.v1y, self.v2x, self.v2y, self.field]
        return words + [self.content] if self.content else words


@dataclass
class Field:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray


# CONTENT word: [3:0] luma of the first region, [7:4] luma of the second
# region, [8] regions split at a frame line instead of a luma column
TEXTURE = 0
FLAT = 1
BINARY = 2
SPLIT_BY_LINE = 1 << 8
BLACK = 4
WHITE = 1019


# Flat luma at the top of the range and a binary texture of 4x4 cells, both
# with the chroma texture unchanged
def content_luma(kind, seed, x, y):
    if kind == FLAT:
        return np.full(np.broadcast(x, y).shape, WHITE, dtype=np.int64)
    if kind == BINARY:
        return np.where(pattern(seed, x >> 2, y >> 2) >= 512, WHITE, BLACK)
    return pattern(seed, x, y)


def first_region(case, x, frame_line):
    if case.content & SPLIT_BY_LINE:
        return np.broadcast_to(frame_line < case.split, np.broadcast(x, frame_line).shape)
    return np.broadcast_to(x < case.split, np.broadcast(x, frame_line).shape)


def make_field(case, t):
    parity = case.cur_bottom if t == 1 else 1 - case.cur_bottom
    frame_line = 2 * np.arange(case.lines, dtype=np.int64)[:, None] + parity

    # luma
    x = np.arange(case.width, dtype=np.int64)[None, :]
    first = first_region(case, x, frame_line)
    vx = np.where(first, case.v1x, case.v2x)
    vy = np.where(first, case.v1y, case.v2y)
    moved_x = x - vx * t
    moved_y = frame_line - vy * t
    luma = np.where(first, content_luma(case.content & 15, case.seed, moved_x, moved_y),
                    content_luma((case.content >> 4) & 15, case.seed, moved_x, moved_y))

    # chroma, velocity taken at luma column 2k
    x = 2 * np.arange(case.width // 2, dtype=np.int64)[None, :]
    first = first_region(case, x, frame_line)
    vx = np.where(first, case.v1x, case.v2x)
    vy = np.where(first, case.v1y, case.v2y)
    cb = pattern(case.seed + 1, x - vx * t, frame_line - vy * t)
    cr = pattern(case.seed + 2, x - vx * t, frame_line - vy * t)
    return Field(luma, cb, cr)


def make_fields(case):
    return [make_field(case, t) for t in range(3)]


# ============================================================================
# Front end
# ============================================================================

def padded_luma(field, case):
    padded = np.full((case.rows * TILE, case.cols * TILE_WIDTH), PAD_VALUE, dtype=np.int64)
    padded[:case.lines, :case.width] = field.luma
    return padded


def window_tile(block):
    decimated = (block[:, 0::2] + block[:, 1::2] + 1) >> 1
    product = (decimated - 512) * WINDOW_2D
    return ((product + 512) >> WINDOW_BITS).reshape(POINTS)


def front_end(prev_block, next_block):
    return window_tile(prev_block), window_tile(next_block)


# ============================================================================
# FFT
# ============================================================================

def sat16(value):
    return np.clip(value, -32768, 32767)


def butterfly(ar, ai, br, bi, wr, wi):
    lo_re = (ar + br + 1) >> 1
    lo_im = (ai + bi + 1) >> 1
    dr = ar - br
    di = ai - bi
    pr = dr * wr - di * wi
    pi = dr * wi + di * wr
    hi_re = sat16((pr + TWIDDLE_ONE) >> TWIDDLE_SHIFT)
    hi_im = sat16((pi + TWIDDLE_ONE) >> TWIDDLE_SHIFT)
    return lo_re, lo_im, hi_re, hi_im


def pass_plan(bit, stage):
    span = 16 >> stage
    address = np.arange(POINTS, dtype=np.int64)
    lower = address[((address >> bit) & 1) == 0]
    upper = lower + (1 << bit)
    index = (lower >> (5 if bit >= 5 else 0)) & 31
    twiddle = (index % span) << stage
    return lower, upper, twiddle


# rows on bits 4..0, then columns on bits 9..5
PASSES = [(offset + 4 - stage, stage) for offset in (0, 5) for stage in range(5)]
PASS_PLANS = [pass_plan(bit, stage) for bit, stage in PASSES]


def fft_pass(re, im, plan, inverse):
    lower, upper, twiddle = plan
    wr = TWIDDLE_RE[twiddle]
    wi = -TWIDDLE_IM[twiddle] if inverse else TWIDDLE_IM[twiddle]
    lo_re, lo_im, hi_re, hi_im = butterfly(re[lower], im[lower], re[upper], im[upper], wr, wi)
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    out_re[lower] = lo_re
    out_im[lower] = lo_im
    out_re[upper] = hi_re
    out_im[upper] = hi_im
    return out_re, out_im


def transform(re, im, inverse=False):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for plan in PASS_PLANS:
        re, im = fft_pass(re, im, plan, inverse)
    return re, im


def forward(re, im):
    return transform(re, im, inverse=False)


def inverse(re, im):
    return transform(re, im, inverse=True)


def bin_address(kx, ky):
    return (REV5[ky] << 5) | REV5[kx]


# ============================================================================
# Normalizer
# ============================================================================

def bit_length(magnitude):
    length = np.zeros_like(magnitude)
    for bit in range(64):
        length += (magnitude >> bit) > 0
    return length


def normalize(x, y):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    zero = (x == 0) & (y == 0)

    # pre-scale to 14 bits
    magnitude = np.maximum(np.abs(x), np.abs(y))
    shift = np.maximum(0, bit_length(magnitude) - NORM_BITS)
    x = x >> shift
    y = y >> shift

    # right half-plane
    flip = x < 0
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)

    # vectoring
    directions = []
    for i in range(CORDIC_STEPS):
        up = y >= 0
        x, y = (np.where(up, x + (y >> i), x - (y >> i)),
                np.where(up, y - (x >> i), y + (x >> i)))
        directions.append(up)

    # rotation of the unit vector
    u = np.full_like(x, CORDIC_START)
    v = np.zeros_like(x)
    for i, up in enumerate(directions):
        u, v = (np.where(up, u - (v >> i), u + (v >> i)),
                np.where(up, v + (u >> i), v - (u >> i)))

    u = np.where(flip, -u, u)
    v = np.where(flip, -v, v)
    u = np.clip(u, -UNIT_LIMIT, UNIT_LIMIT)
    v = np.clip(v, -UNIT_LIMIT, UNIT_LIMIT)
    return np.where(zero, 0, u), np.where(zero, 0, v)


def cross_power(a_re, a_im, b_re, b_im):
    p_re = a_re + b_re
    p_im = a_im - b_im
    n_re = a_im + b_im
    n_im = b_re - a_re
    return n_re * p_re + n_im * p_im, n_im * p_re - n_re * p_im


NATURAL = np.arange(POINTS, dtype=np.int64)
KX = NATURAL & 31
KY = NATURAL >> 5
ADDRESS_POS = bin_address(KX, KY)
ADDRESS_NEG = bin_address((-KX) % 32, (-KY) % 32)


def normalizer(z_re, z_im):
    c_re, c_im = cross_power(z_re[ADDRESS_POS], z_im[ADDRESS_POS],
                             z_re[ADDRESS_NEG], z_im[ADDRESS_NEG])
    u, v = normalize(c_re, c_im)
    return u * UNIT_SCALE, v * UNIT_SCALE


# ============================================================================
# Peak tracker
# ============================================================================

class PeakTracker:

    def __init__(self):
        self.entries = []

    def push(self, value, x, y):
        for j, (held, held_x, held_y) in enumerate(self.entries):
            if (x - held_x) % 32 in (31, 0, 1) and (y - held_y) % 32 in (31, 0, 1):
                if value > held:
                    del self.entries[j]
                    self.insert(value, x, y)
                return
        self.insert(value, x, y)

    def insert(self, value, x, y):
        for k in range(3):
            if k >= len(self.entries) or value > self.entries[k][0]:
                self.entries.insert(k, (value, x, y))
                del self.entries[3:]
                return


# last inverse pass on bit 5: A at address i, then B at i + 32
TRACKER_ORDER = np.array([a for i in range(POINTS) if not i & 32 for a in (i, i + 32)],
                         dtype=np.int64)
TRACKER_X = REV5[TRACKER_ORDER & 31]
TRACKER_Y = REV5[TRACKER_ORDER >> 5]


def track_surface(surface):
    tracker = PeakTracker()
    values = surface[TRACKER_ORDER].tolist()
    for value, x, y in zip(values, TRACKER_X.tolist(), TRACKER_Y.tolist()):
        tracker.push(value, x, y)
    return tracker.entries


# An invalid entry has no defined value or position, so its word is all zero.
# A full surface of 1,024 samples always leaves three valid entries.
def peak_word(entry):
    if entry is None:
        return 0
    value, x, y = entry
    return (1 << 26) | (y << 21) | (x << 16) | (value & 0xFFFF)


# ============================================================================
# Correlation
# ============================================================================

def correlate_tile(re, im):
    z_re, z_im = forward(re, im)
    c_re, c_im = normalizer(z_re, z_im)
    s_re, _ = inverse(c_re, c_im)
    return track_surface(s_re)


def correlate(case, fields):
    prev_pad = padded_luma(fields[0], case)
    next_pad = padded_luma(fields[2], case)
    peaks = []
    for row in range(case.rows):
        peak_row = []
        for col in range(case.cols):
            lines = slice(row * TILE, (row + 1) * TILE)
            columns = slice(col * TILE_WIDTH, (col + 1) * TILE_WIDTH)
            re, im = front_end(prev_pad[lines, columns], next_pad[lines, columns])
            peak_row.append(correlate_tile(re, im))
        peaks.append(peak_row)
    return peaks


# ============================================================================
# Candidates
# ============================================================================

def vertical_round(dy):
    if dy % 2 == 0:
        return dy
    return dy + 1 if dy > 0 else dy - 1


def candidate_entries(peaks, row, col, rows, cols):
    own = peaks[row][col]

    def best(r, c):
        if 0 <= r < rows and 0 <= c < cols and peaks[r][c]:
            return peaks[r][c][0]
        return None

    entries = [own[k] if k < len(own) else None for k in range(3)]
    entries += [best(row, col - 1), best(row, col + 1), best(row - 1, col), best(row + 1, col)]
    entries.append((0, 0, 0))
    return entries


def candidate_table(peaks, case):
    # per tile and candidate: scored, dx (luma pixels), h (field lines)
    table = np.zeros((case.rows, case.cols, CANDIDATES, 3), dtype=np.int64)
    for row in range(case.rows):
        for col in range(case.cols):
            for k, entry in enumerate(candidate_entries(peaks, row, col, case.rows, case.cols)):
                if entry is None:
                    continue
                dx = signed5(entry[1])
                even = vertical_round(signed5(entry[2]))
                if -2 <= even <= 2:
                    table[row, col, k] = (1, dx, even // 2)
    return table


# ============================================================================
# Match error and vertical-temporal filter
# ============================================================================

def vt_sample(above, below, previous, following):
    return np.clip((3 * (above + below) + previous + following + 4) >> 3, SAMPLE_MIN, SAMPLE_MAX)


def current_lines(m, case):
    if case.cur_bottom:
        above, below = m - 1, m
    else:
        above, below = m, m + 1
    return min(max(above, 0), case.lines - 1), min(max(below, 0), case.lines - 1)


def interpolate_line(m, case, fields, table):
    prev_field, cur_field, next_field = fields
    width = case.width
    last = case.lines - 1
    x = np.arange(width, dtype=np.int64)

    # candidates of every pixel
    candidates = table[m >> 5, x >> 6]
    scored = candidates[:, :, 0] == 1
    dx = candidates[:, :, 1]
    h = candidates[:, :, 2]

    # five-pixel match error
    taps = np.arange(-2, 3, dtype=np.int64)
    line_p = np.clip(m - h, 0, last)[:, :, None]
    line_n = np.clip(m + h, 0, last)[:, :, None]
    column_p = np.clip(x[:, None, None] - dx[:, :, None] + taps, 0, width - 1)
    column_n = np.clip(x[:, None, None] + dx[:, :, None] + taps, 0, width - 1)
    error = np.abs(prev_field.luma[line_p, column_p] - next_field.luma[line_n, column_n]).sum(axis=2)
    error = np.where(scored, error, NOT_SCORED)
    winner = np.argmin(error, axis=1)

    win_dx = dx[x, winner]
    win_h = h[x, winner]
    above, below = current_lines(m, case)
    line_p = np.clip(m - win_h, 0, last)
    line_n = np.clip(m + win_h, 0, last)

    # luma
    luma = vt_sample(cur_field.luma[above], cur_field.luma[below],
                     prev_field.luma[line_p, np.clip(x - win_dx, 0, width - 1)],
                     next_field.luma[line_n, np.clip(x + win_dx, 0, width - 1)])

    # chroma, vector of pixel 2k
    k = np.arange(width // 2, dtype=np.int64)
    chroma_dx = win_dx[0::2] >> 1
    chroma_p = np.clip(m - win_h[0::2], 0, last)
    chroma_n = np.clip(m + win_h[0::2], 0, last)
    column_p = np.clip(k - chroma_dx, 0, width // 2 - 1)
    column_n = np.clip(k + chroma_dx, 0, width // 2 - 1)
    cb = vt_sample(cur_field.cb[above], cur_field.cb[below],
                   prev_field.cb[chroma_p, column_p], next_field.cb[chroma_n, column_n])
    cr = vt_sample(cur_field.cr[above], cur_field.cr[below],
                   prev_field.cr[chroma_p, column_p], next_field.cr[chroma_n, column_n])

    beats = (cb << 30) | (luma[0::2] << 20) | (cr << 10) | luma[1::2]
    return beats, winner


def interpolate_beat_scalar(m, k, case, fields, table):
    # per-beat form of interpolate_line, used only to cross-check it
    prev_field, cur_field, next_field = fields
    last = case.lines - 1
    width = case.width

    def clamp(value, top):
        return min(max(value, 0), top)

    def filter_tap(above, below, previous, following):
        return min(max((3 * (int(above) + int(below)) + int(previous) + int(following) + 4) >> 3,
                       SAMPLE_MIN), SAMPLE_MAX)

    above, below = current_lines(m, case)
    lumas = []
    winners = []
    vectors = []
    for x in (2 * k, 2 * k + 1):
        best = None
        for index in range(CANDIDATES):
            scored, dx, h = (int(v) for v in table[m >> 5, x >> 6, index])
            if not scored:
                continue
            error = 0
            for i in range(-2, 3):
                p = prev_field.luma[clamp(m - h, last), clamp(x - dx + i, width - 1)]
                n = next_field.luma[clamp(m + h, last), clamp(x + dx + i, width - 1)]
                error += abs(int(p) - int(n))
            if best is None or error < best[0]:
                best = (error, index, dx, h)
        _, winner, dx, h = best
        lumas.append(filter_tap(cur_field.luma[above, x], cur_field.luma[below, x],
                                prev_field.luma[clamp(m - h, last), clamp(x - dx, width - 1)],
                                next_field.luma[clamp(m + h, last), clamp(x + dx, width - 1)]))
        winners.append(winner)
        vectors.append((dx, h))

    dx, h = vectors[0]
    chroma_dx = dx // 2
    chroma = []
    for plane in ("cb", "cr"):
        cur_plane, prev_plane, next_plane = (getattr(f, plane) for f in (cur_field, prev_field, next_field))
        chroma.append(filter_tap(cur_plane[above, k], cur_plane[below, k],
                                 prev_plane[clamp(m - h, last), clamp(k - chroma_dx, width // 2 - 1)],
                                 next_plane[clamp(m + h, last), clamp(k + chroma_dx, width // 2 - 1)]))
    beat = (chroma[0] << 30) | (lumas[0] << 20) | (chroma[1] << 10) | lumas[1]
    return beat, winners


def line_crc(beats):
    data = np.asarray(beats, dtype=np.uint64).astype('<u8').view(np.uint8).reshape(-1, 8)[:, :5]
    return zlib.crc32(data.tobytes()) & MASK32


# ============================================================================
# Whole field
# ============================================================================

@dataclass
class Result:
    case: Case
    peaks: list
    beats: list
    winners: list

    def peak_words(self):
        words = []
        for peak_row in self.peaks:
            for entries in peak_row:
                words += [peak_word(entries[k] if k < len(entries) else None) for k in range(3)]
        return words

    def line_crcs(self):
        return [line_crc(beats) for beats in self.beats]


def run_case(case):
    fields = make_fields(case)
    peaks = correlate(case, fields)
    table = candidate_table(peaks, case)
    beats = []
    winners = []
    for m in range(case.lines):
        line_beats, line_winners = interpolate_line(m, case, fields, table)
        beats.append(line_beats)
        winners.append(line_winners)
    return Result(case, peaks, beats, winners)


# ============================================================================
# Self-test
# ============================================================================

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


@check
def check_tables():
    expected_window = [1, 6, 15, 29, 47, 68, 91, 115, 141, 165, 188, 209, 227, 241, 250, 255]
    expected_twiddle = {0: (4096, 0), 1: (4017, -799), 4: (2896, -2896), 8: (0, -4096),
                        12: (-2896, -2896), 15: (-4017, -799)}
    if WINDOW.tolist() != expected_window + expected_window[::-1]:
        return False, f"window {WINDOW.tolist()}"
    for t, pair in expected_twiddle.items():
        got = (int(TWIDDLE_RE[t]), int(TWIDDLE_IM[t]))
        if got != pair:
            return False, f"twiddle {t}: got {got}, expected {pair}"
    return True, "window 1..255 symmetric, twiddles W0 W1 W4 W8 W12 W15 as tabulated"


BUTTERFLY_CASES = [
    # a, b, w, expected out_lo, out_hi
    ((3, -3), (0, 0), (4096, 0), (2, -1), (2, -1)),
    ((-1, -2), (0, 0), (4096, 0), (0, -1), (0, -1)),
    ((32767, -32768), (-32768, 32767), (4096, 0), (0, 0), (32767, -32767)),
    ((-32768, -32768), (32767, 32767), (2896, 2896), (0, 0), (0, -32768)),
    ((32767, 0), (-32768, 0), (2896, -2896), (0, 0), (23168, -23168)),
    ((100, 50), (20, -30), (0, -4096), (60, 10), (40, -40)),
    ((-7, 9), (-2, 4), (3784, -1567), (-4, 7), (-1, 3)),
]


@check
def check_butterfly(cases=BUTTERFLY_CASES):
    for a, b, w, lo, hi in cases:
        result = tuple(int(v) for v in butterfly(a[0], a[1], b[0], b[1], w[0], w[1]))
        if result != lo + hi:
            return False, f"a={a} b={b} w={w}: got {result}, expected {lo + hi}"
    return True, f"{len(cases)} hand cases (rounding of negatives, saturation, twiddles)"


def random_tile(seed, limit):
    generator = np.random.default_rng(seed)
    return (generator.integers(-limit, limit + 1, POINTS, dtype=np.int64),
            generator.integers(-limit, limit + 1, POINTS, dtype=np.int64))


def natural_from_bins(re, im):
    # bit-reversed transform output into numpy's [ky, kx] layout
    return (re[ADDRESS_POS] + 1j * im[ADDRESS_POS]).reshape(TILE, TILE)


FFT_TOLERANCE = 4


@check
def check_fft_forward(transform_function=forward, seeds=range(4)):
    worst = 0.0
    for seed in seeds:
        re, im = random_tile(seed, 16000)
        z_re, z_im = transform_function(re, im)
        reference = np.fft.fft2((re + 1j * im).reshape(TILE, TILE))
        error = natural_from_bins(z_re, z_im) * POINTS - reference
        worst = max(worst, np.max(np.abs(error.real)) / POINTS, np.max(np.abs(error.imag)) / POINTS)
    return (worst <= FFT_TOLERANCE,
            f"forward x1024 vs numpy.fft.fft2, worst {worst:.2f} LSB (limit {FFT_TOLERANCE})")


@check
def check_fft_inverse(transform_function=inverse, seeds=range(4)):
    worst = 0.0
    for seed in seeds:
        generator = np.random.default_rng(100 + seed)
        phase = generator.uniform(0, 2 * np.pi, POINTS)
        c_re = np.round(32752 * np.cos(phase)).astype(np.int64)
        c_im = np.round(32752 * np.sin(phase)).astype(np.int64)
        s_re, s_im = transform_function(c_re, c_im)
        reference = np.fft.ifft2((c_re + 1j * c_im).reshape(TILE, TILE))
        error = natural_from_bins(s_re, s_im) - reference
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
    return (worst <= FFT_TOLERANCE,
            f"inverse vs numpy.fft.ifft2, worst {worst:.2f} LSB (limit {FFT_TOLERANCE})")


ROUND_TRIP_TOLERANCE = 4


@check
def check_fft_round_trip(forward_function=forward, inverse_function=inverse, seeds=range(4)):
    worst = 0.0
    for seed in seeds:
        re, im = random_tile(200 + seed, 16000)
        z_re, z_im = forward_function(re, im)
        s_re, s_im = inverse_function(z_re[ADDRESS_POS], z_im[ADDRESS_POS])
        worst = max(worst,
                    np.max(np.abs(s_re[ADDRESS_POS] - re / POINTS)),
                    np.max(np.abs(s_im[ADDRESS_POS] - im / POINTS)))
    return (worst <= ROUND_TRIP_TOLERANCE,
            f"inverse(forward(z)) vs z/1024, worst {worst:.2f} LSB (limit {ROUND_TRIP_TOLERANCE})")


def transform_scalar(re, im, inverse=False):
    # literal loop form of the transform, used only to cross-check the vector form
    re = [int(v) for v in re]
    im = [int(v) for v in im]
    for stride in (1, TILE):
        for stage in range(5):
            span = 16 >> stage
            for other in range(TILE):
                for j in range(TILE):
                    if j & span:
                        continue
                    t = (j % span) << stage
                    wr = int(TWIDDLE_RE[t])
                    wi = -int(TWIDDLE_IM[t]) if inverse else int(TWIDDLE_IM[t])
                    a = other * (TILE // stride) + j * stride
                    b = a + span * stride
                    dr, di = re[a] - re[b], im[a] - im[b]
                    re[a], im[a] = (re[a] + re[b] + 1) >> 1, (im[a] + im[b] + 1) >> 1
                    re[b] = min(max((dr * wr - di * wi + 4096) >> 13, -32768), 32767)
                    im[b] = min(max((dr * wi + di * wr + 4096) >> 13, -32768), 32767)
    return re, im


def normalize_scalar(x, y):
    # literal form of the normalizer, used only to cross-check the vector form
    if x == 0 and y == 0:
        return 0, 0
    shift = max(0, max(abs(x), abs(y)).bit_length() - 14)
    x, y = x >> shift, y >> shift
    flip = x < 0
    if flip:
        x, y = -x, -y
    directions = []
    for i in range(12):
        directions.append(y >= 0)
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    u, v = 1243, 0
    for i, up in enumerate(directions):
        if up:
            u, v = u - (v >> i), v + (u >> i)
        else:
            u, v = u + (v >> i), v - (u >> i)
    if flip:
        u, v = -u, -v
    return min(max(u, -2047), 2047), min(max(v, -2047), 2047)


@check
def check_scalar_forms(transform_function=transform, normalize_function=normalize):
    re, im = random_tile(300, 30000)
    for inverse_flag in (False, True):
        vector = [a.tolist() for a in transform_function(re, im, inverse=inverse_flag)]
        if vector != list(transform_scalar(re, im, inverse=inverse_flag)):
            return False, f"{'inverse' if inverse_flag else 'forward'} transform differs from loop form"
    generator = np.random.default_rng(12)
    x = generator.integers(-(1 << 34), 1 << 34, 3000, dtype=np.int64) >> generator.integers(0, 34, 3000)
    y = generator.integers(-(1 << 34), 1 << 34, 3000, dtype=np.int64) >> generator.integers(0, 34, 3000)
    x[:4] = (0, 0, 1, -1)
    y[:4] = (0, -1, 0, 0)
    u, v = normalize_function(x, y)
    for xi, yi, ui, vi in zip(x.tolist(), y.tolist(), u.tolist(), v.tolist()):
        if (ui, vi) != normalize_scalar(xi, yi):
            return False, f"normalize({xi},{yi}) = ({ui},{vi}), loop form {normalize_scalar(xi, yi)}"
    return True, "transform (forward, inverse) and normalizer (3,000 inputs) equal their loop forms"


SHIFTS = [(3, 2, 3, 2), (0, 0, 0, 0), (-5, 1, -5, 1), (7, -4, 7, -4), (-2, -3, -2, -3), (15, -16, 15, -16)]


@check
def check_shift(shifts=SHIFTS):
    generator = np.random.default_rng(7)
    texture = generator.integers(-4000, 4001, (TILE, TILE), dtype=np.int64)
    found = []
    for shift_x, shift_y, expect_x, expect_y in shifts:
        moved = np.roll(texture, (shift_y, shift_x), axis=(0, 1))
        entries = correlate_tile(texture.reshape(POINTS), moved.reshape(POINTS))
        value, x, y = entries[0]
        found.append(f"({signed5(x)},{signed5(y)})={value}")
        if (signed5(x), signed5(y)) != (expect_x, expect_y):
            return False, (f"shift ({shift_x},{shift_y}): peak at ({signed5(x)},{signed5(y)}), "
                           f"expected ({expect_x},{expect_y})")
    return True, "circular shifts give E0 at " + " ".join(found)


@check
def check_shift_windowed(velocities=((3, 2, 3, 2), (-4, -1, -4, -1))):
    found = []
    for vx, vy, expect_x, expect_y in velocities:
        case = Case(9, 64, 32, 0, 64, vx, vy, vx, vy, 0)
        fields = make_fields(case)
        value, x, y = correlate(case, fields)[0][0][0]
        found.append(f"({signed5(x)},{signed5(y)})={value}")
        if (signed5(x), signed5(y)) != (expect_x, expect_y):
            return False, (f"motion ({vx},{vy}): peak at ({signed5(x)},{signed5(y)}), "
                           f"expected ({expect_x},{expect_y})")
    return True, "windowed pattern tiles give E0 at " + " ".join(found)


# The output magnitude depends only on the 12 directions. Over all 4,096
# direction patterns it lies between 2039.9 and 2053.6 after the clip.
MAGNITUDE_BAND = (2039, 2054)
PHASE_TOLERANCE = 0.006


@check
def check_normalizer(count=20000, zero_inputs=((0, 0, 0, 0),)):
    generator = np.random.default_rng(11)
    a_re, a_im, b_re, b_im = (generator.integers(-32768, 32768, count, dtype=np.int64) for _ in range(4))
    c_re, c_im = cross_power(a_re, a_im, b_re, b_im)
    u, v = normalize(c_re, c_im)
    magnitude = np.hypot(u, v)
    phase_error = np.abs(np.angle((u + 1j * v) * np.conj(c_re + 1j * c_im)))
    large = np.maximum(np.abs(c_re), np.abs(c_im)) >= (1 << (NORM_BITS - 1))
    low, high = MAGNITUDE_BAND
    ok = magnitude.min() >= low and magnitude.max() <= high and phase_error[large].max() <= PHASE_TOLERANCE
    detail = (f"|C| {magnitude.min():.1f}..{magnitude.max():.1f} (band {low}..{high}), "
              f"phase error {phase_error[large].max():.4f} rad (limit {PHASE_TOLERANCE})")
    for zero in zero_inputs:
        u, v = normalize(*cross_power(*(np.array([value]) for value in zero)))
        if (int(u[0]), int(v[0])) != (0, 0):
            return False, f"input {zero} gave ({int(u[0])},{int(v[0])}), expected (0,0)"
    return ok, detail + ", zero input gives (0,0)"


TRACKER_SEQUENCES = [
    ("merge up", [(100, 5, 5), (150, 6, 5)], [(150, 6, 5)]),
    ("merge drop", [(100, 5, 5), (90, 5, 6)], [(100, 5, 5)]),
    ("merge lower entry to top", [(100, 0, 0), (70, 10, 10), (50, 20, 20), (120, 20, 21)],
     [(120, 20, 21), (100, 0, 0), (70, 10, 10)]),
    ("lowest neighbour decides", [(100, 5, 5), (60, 7, 5), (80, 6, 5)], [(100, 5, 5), (60, 7, 5)]),
    ("insert middle", [(100, 0, 10), (50, 0, 20), (70, 10, 10)],
     [(100, 0, 10), (70, 10, 10), (50, 0, 20)]),
    ("insert full", [(100, 0, 10), (70, 10, 10), (50, 0, 20), (80, 20, 20)],
     [(100, 0, 10), (80, 20, 20), (70, 10, 10)]),
    ("drop below full", [(100, 0, 10), (70, 10, 10), (50, 0, 20), (40, 25, 25)],
     [(100, 0, 10), (70, 10, 10), (50, 0, 20)]),
    ("tie inserts below", [(100, 0, 10), (70, 10, 10), (50, 0, 20), (70, 20, 0)],
     [(100, 0, 10), (70, 10, 10), (70, 20, 0)]),
    ("tie on full list dropped", [(100, 0, 10), (70, 10, 10), (50, 0, 20), (50, 20, 0)],
     [(100, 0, 10), (70, 10, 10), (50, 0, 20)]),
    ("tie with neighbour kept", [(100, 5, 5), (100, 5, 6)], [(100, 5, 5)]),
    ("wrap x", [(10, 0, 7), (20, 31, 7)], [(20, 31, 7)]),
    ("wrap y", [(10, 3, 31), (20, 4, 0)], [(20, 4, 0)]),
    ("wrap corner", [(10, 31, 31), (20, 0, 0)], [(20, 0, 0)]),
    ("two apart", [(10, 0, 7), (20, 30, 7)], [(20, 30, 7), (10, 0, 7)]),
    ("negative values", [(-5, 0, 0), (-9, 16, 16), (-1, 8, 8)], [(-1, 8, 8), (-5, 0, 0), (-9, 16, 16)]),
]


@check
def check_tracker(sequences=TRACKER_SEQUENCES):
    for name, samples, expected in sequences:
        tracker = PeakTracker()
        for sample in samples:
            tracker.push(*sample)
        if tracker.entries != expected:
            return False, f"{name}: got {tracker.entries}, expected {expected}"
    return True, f"{len(sequences)} sequences: " + ", ".join(name for name, _, _ in sequences)


TRACKER_START = [(0, 0, 0), (32, 0, 16), (1, 16, 0), (33, 16, 16), (2, 8, 0), (34, 8, 16)]


@check
def check_tracker_order(expected=TRACKER_START):
    got = list(zip(TRACKER_ORDER.tolist(), TRACKER_X.tolist(), TRACKER_Y.tolist()))[:len(expected)]
    pairs = TRACKER_ORDER.reshape(-1, 2)
    ok = (got == expected
          and np.all(pairs[:, 1] == pairs[:, 0] + 32)
          and np.all(np.diff(pairs[:, 0]) > 0)
          and sorted(TRACKER_ORDER.tolist()) == list(range(POINTS)))
    return ok, "samples (address, x, y) start " + " ".join(f"({a},{x},{y})" for a, x, y in got)


PARITY_TABLE = {(0, 0): (0, 1), (0, 31): (31, 31), (0, 9): (9, 10),
                (1, 0): (0, 0), (1, 31): (30, 31), (1, 9): (8, 9)}


@check
def check_parity(expected=PARITY_TABLE):
    for (bottom, m), lines in expected.items():
        got = current_lines(m, Case(0, 64, 32, bottom, 64, 0, 0, 0, 0, 0))
        if got != lines:
            return False, f"bottom {bottom} line {m}: current lines {got}, expected {lines}"
    return True, ("current lines of missing lines 0, 9, 31: "
                  "top (0,1) (9,10) (31,31), bottom (0,0) (8,9) (30,31)")


VERTICAL_TABLE = {-3: None, -2: -2, -1: -2, 0: 0, 1: 2, 2: 2, 3: None}


@check
def check_vertical_rounding(expected=VERTICAL_TABLE):
    for dy, even in expected.items():
        peaks = [[[(1000, 0, dy & 31)]]]
        case = Case(0, 64, 32, 0, 64, 0, 0, 0, 0, 0)
        scored, _, h = candidate_table(peaks, case)[0, 0, 0]
        got = 2 * int(h) if scored else None
        if got != even:
            return False, f"dy {dy}: got {got}, expected {even}"
    return True, "dy -3..3 -> " + ", ".join("not scored" if v is None else str(v) for v in expected.values())


@check
def check_vt_clip(cases=(((0, 0, 0, 0), 4), ((1023, 1023, 1023, 1023), 1019),
                         ((3, 4, 1, 0), 4), ((1018, 1019, 1023, 1020), 1019),
                         ((500, 504, 490, 510), 502))):
    for inputs, expected in cases:
        got = int(vt_sample(*(np.int64(v) for v in inputs)))
        if got != expected:
            return False, f"inputs {inputs}: got {got}, expected {expected}"

    # flat fields through the whole line path
    case = Case(0, 64, 32, 0, 64, 0, 0, 0, 0, 0)
    table = candidate_table([[[]]], case)
    for level, expected in ((0, 4), (1023, 1019)):
        flat = Field(np.full((32, 64), level, dtype=np.int64), np.full((32, 32), level, dtype=np.int64),
                     np.full((32, 32), level, dtype=np.int64))
        beats, _ = interpolate_line(5, case, [flat, flat, flat], table)
        word = expected * ((1 << 30) | (1 << 20) | (1 << 10) | 1)
        if not np.all(beats == word):
            return False, f"flat {level}: beat {int(beats[0]):010x}, expected {word:010x}"
    return True, f"{len(cases)} samples, flat 0 and 1023 fields give 4 and 1019"


@check
def check_pattern(points=((0, 0), (-1, 5), (719, -3), (-100, -200), (123, 456))):
    for seed in (0, 1, 7):
        for x, y in points:
            if int(pattern(seed, x, y)) != pattern_scalar(seed, x, y):
                return False, f"seed {seed} ({x},{y}): vector and scalar hash differ"
    values = pattern(1, np.arange(-512, 512)[:, None], np.arange(-512, 512)[None, :])
    return (values.min() >= 64 and values.max() <= 959,
            f"vector hash equals scalar hash, range {values.min()}..{values.max()}")


@check
def check_content():
    # top field: the current field has even frame lines, the next field odd ones
    case = Case(3, 64, 32, 0, 9, 1, 0, -2, 0, 0, SPLIT_BY_LINE | (BINARY << 4) | FLAT)
    fields = make_fields(case)
    x = np.arange(case.width)[None, :]
    current_line = 2 * np.arange(case.lines)[:, None]
    next_line = current_line + 1
    if not np.all(fields[1].luma[current_line[:, 0] < case.split] == WHITE):
        return False, "flat region of the current field is not 1019 throughout"
    second = next_line[:, 0] >= case.split
    expected = np.where(pattern(3, (x + 4) >> 2, next_line >> 2) >= 512, WHITE, BLACK)[second]
    if not np.array_equal(fields[2].luma[second], expected):
        return False, "binary region of the next field does not move with the second velocity"
    if set(np.unique(expected).tolist()) != {BLACK, WHITE}:
        return False, "binary region does not hold both levels"
    k = np.arange(case.width // 2)[None, :]
    velocity = np.where(current_line < case.split, case.v1x, case.v2x)
    if not np.array_equal(fields[1].cb, pattern(4, 2 * k - velocity, current_line)):
        return False, "chroma of the current field is not the texture"
    return True, "flat and binary luma, regions split at a frame line, chroma texture kept"


@check
def check_interpolation(cases=(Case(3, 128, 32, 1, 64, -3, 2, 1, 0, 1),
                               Case(5, 192, 64, 0, 96, 0, 1, 1, -1, 3)),
                        lines=(0, 1, 17, 31)):
    for case in cases:
        fields = make_fields(case)
        table = candidate_table(correlate(case, fields), case)
        for m in lines:
            beats, winners = interpolate_line(m, case, fields, table)
            for k in range(case.width // 2):
                beat, pair = interpolate_beat_scalar(m, k, case, fields, table)
                vector = (int(beats[k]), winners[2 * k:2 * k + 2].tolist())
                if (beat, pair) != vector:
                    return False, (f"case seed {case.seed} line {m} beat {k}: "
                                   f"vector form {vector[0]:010x} winners {vector[1]}, "
                                   f"per-beat form {beat:010x} winners {pair}")
    return True, f"vector form equals per-beat form, luma and chroma, on {len(cases) * len(lines)} lines"


def run_selftest():
    failed = 0
    for function in CHECKS:
        try:
            ok, detail = function()
        except Exception as error:
            ok, detail = False, f"crashed: {error!r}"
        name = function.__name__.removeprefix("check_")
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {detail}")
        failed += not ok
    print(f"selftest: {len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Deinterlacer reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if not arguments.selftest:
        parser.print_usage()
        return 2
    return run_selftest()


if __name__ == "__main__":
    sys.exit(main())
