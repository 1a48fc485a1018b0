#!/usr/bin/env python3
# ============================================================================
# luma_load_check.py
# Candidate windows and luma word reads of motion cases
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

TILE_LINES = 32
TILE_WIDTH = 64
WORD_SAMPLES = 6
CANDIDATES = 8
ZERO_INDEX = 7
FIELDS = ("motion_even", "motion_odd")

# Candidates 0..6: row and column offset of the source tile, and its entry
SOURCES = [(0, 0, 0), (0, 0, 1), (0, 0, 2), (0, -1, 0), (0, 1, 0), (-1, 0, 0), (1, 0, 0)]


class CheckFailure(Exception):
    pass


# ============================================================================
# Case files
# ============================================================================

def read_words(path):
    if not path.is_file():
        raise CheckFailure(f"missing {path}")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("/"):
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise CheckFailure(f"{path}:{number}: not a hexadecimal word: {text!r}") from None
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Peak:
    valid: bool
    dx: int
    dy: int


@dataclass
class Field:
    name: str
    width: int
    lines: int
    peaks: list

    @property
    def cols(self):
        return -(-self.width // TILE_WIDTH)

    @property
    def rows(self):
        return -(-self.lines // TILE_LINES)


def field_from_words(name, width, lines, words):
    field = Field(name, width, lines, [])
    if len(words) != 3 * field.rows * field.cols:
        raise CheckFailure(f"{name}: {len(words)} peak words, "
                           f"{3 * field.rows * field.cols} expected for {field.rows}x{field.cols} tiles")
    entries = [Peak(bool(word >> 26 & 1), signed(word >> 16, 5), signed(word >> 21, 5)) for word in words]
    field.peaks = [entries[start:start + 3] for start in range(0, len(entries), 3)]
    field.peaks = [field.peaks[row * field.cols:(row + 1) * field.cols] for row in range(field.rows)]
    return field


def read_field(folder, name):
    params = read_words(folder / f"{name}_params.hex")
    if len(params) not in (10, 11):
        raise CheckFailure(f"{name}_params.hex holds {len(params)} words, 10 or 11 expected")
    width, lines = params[1], params[2]
    if width < 1 or lines < 1:
        raise CheckFailure(f"{name}: field of {width} by {lines}")
    return field_from_words(name, width, lines, read_words(folder / f"{name}_peaks.hex"))


# ============================================================================
# Candidates
# ============================================================================

# dy = 1 gives 2 and dy = -1 gives -2: halves round away from zero
def even_vertical(dy):
    if dy % 2 == 0:
        return dy
    return dy + 1 if dy > 0 else dy - 1


@dataclass
class Candidate:
    in_field: bool
    scored: bool
    dx: int = 0
    h: int = 0

    @property
    def vector(self):
        return (self.dx, self.h)


def candidates(field, row, col):
    result = []
    for row_step, col_step, entry in SOURCES:
        source_row, source_col = row + row_step, col + col_step
        if not (0 <= source_row < field.rows and 0 <= source_col < field.cols):
            result.append(Candidate(False, False))
            continue
        peak = field.peaks[source_row][source_col][entry]
        even = even_vertical(peak.dy)
        if not peak.valid:
            result.append(Candidate(True, False))
        elif -2 <= even <= 2:
            result.append(Candidate(True, True, peak.dx, even // 2))
        else:
            result.append(Candidate(True, False, peak.dx, even // 2))
    result.append(Candidate(True, True, 0, 0))
    return result


def scored(tile):
    return [candidate for candidate in tile if candidate.scored]


def aligned(tile):
    return len({candidate.dx % WORD_SAMPLES for candidate in scored(tile)}) == 1


def distinct(tile):
    vectors = [candidate.vector for candidate in scored(tile)]
    return len(set(vectors)) == len(vectors)


def complete(tile):
    return all(candidate.scored for candidate in tile if candidate.in_field)


# A window must be fetched again at a tile boundary when its candidate is
# scored and its vector differs from that of the same index on the left
def new_windows(left, right):
    return sum(1 for index in range(ZERO_INDEX)
               if right[index].scored and (not left[index].scored or left[index].vector != right[index].vector))


def wanted_windows(right):
    return sum(1 for index in range(ZERO_INDEX) if right[index].in_field)


# ============================================================================
# Word steps
# ============================================================================

# Leading sample of the five-sample window of one side at pixel x, clamped
# to the line, and whether the clamp acted
def leading_column(x, offset, width):
    column = x + offset + 2
    return min(max(column, 0), width - 1), not 0 <= column < width


# Pixel step, x mod 6, at which the window of offset o (-dx in the previous
# field, +dx in the next) takes a new word away from the picture edges
def word_step(offset):
    return -(offset + 2) % WORD_SAMPLES


@dataclass
class Steps:
    pixels: int = 0
    crossing: int = 0
    together: int = 0
    clamped: int = 0
    words: int = 0
    most: int = 0


# Walks one line through a tile row. Every scored window reads a word when
# its leading sample enters a new word. The first pixel of a tile is not a
# step, because the window comes from the prefetch of the tile boundary.
def walk_row(field, row, steps):
    tiles = [candidates(field, row, col) for col in range(field.cols)]
    for x in range(field.width):
        tile = tiles[x // TILE_WIDTH]
        if x % TILE_WIDTH == 0:
            continue
        windows = [(side, candidate.dx) for candidate in scored(tile) for side in (-1, 1)]
        fetching = 0
        edge = False
        for side, dx in windows:
            now, clamped_now = leading_column(x, side * dx, field.width)
            before, clamped_before = leading_column(x - 1, side * dx, field.width)
            edge |= clamped_now or clamped_before
            fetching += now // WORD_SAMPLES != before // WORD_SAMPLES
        steps.pixels += 1
        steps.words += fetching
        steps.most = max(steps.most, fetching)
        if edge:
            steps.clamped += fetching > 0
            continue
        if fetching:
            steps.crossing += 1
            steps.together += fetching == len(windows)


# ============================================================================
# Report
# ============================================================================

def share(part, whole):
    return f"{part}/{whole} ({100.0 * part / whole:.0f}%)" if whole else f"{part}/0"


def check_field(field, say):
    tiles = {(row, col): candidates(field, row, col) for row in range(field.rows) for col in range(field.cols)}
    say(f"{field.name}: {field.width}x{field.lines}, {field.rows} tile rows of {field.cols}")

    # candidate lists, with the pixel step (x mod 6) at which each scored
    # window of the previous and of the next field takes a word
    say("  tile  in field  scored  distinct  word steps, previous/next  candidates (dx,h) 0..7")
    for (row, col), tile in tiles.items():
        listing = " ".join(f"({c.dx:3d},{c.h:2d})" if c.scored else ("  outside " if not c.in_field else
                                                                         "   ---   ") for c in tile)
        steps = ("".join(str(word_step(-c.dx)) for c in scored(tile)) + "/"
                 + "".join(str(word_step(c.dx)) for c in scored(tile)))
        say(f"  {row},{col:<3d} {sum(c.in_field for c in tile):8d} {len(scored(tile)):7d} "
            f"{len({c.vector for c in scored(tile)}):9d}  {steps:26s}  {listing}")

    eight = sum(1 for tile in tiles.values() if len(scored(tile)) == CANDIDATES and distinct(tile) and aligned(tile))
    whole = sum(1 for tile in tiles.values() if complete(tile) and distinct(tile) and aligned(tile))
    crossing = sum(1 for tile in tiles.values() if aligned(tile))
    interior = sum(1 for tile in tiles.values() if all(c.in_field for c in tile))
    say(f"  tiles with eight scored candidates, distinct and on one word phase: {share(eight, len(tiles))}, "
        f"{interior} of them have all four neighbours in the field")
    say(f"  tiles with every candidate in the field scored, distinct and on one word phase: "
        f"{share(whole, len(tiles))}")
    say(f"  tiles with every scored candidate on one word phase: {share(crossing, len(tiles))}")
    scored_count = sum(len(scored(tile)) for tile in tiles.values())
    in_field_count = sum(c.in_field for tile in tiles.values() for c in tile)
    say(f"  scored candidates: {share(scored_count, in_field_count)} of those in the field")

    # tile boundaries
    boundaries = []
    for row in range(field.rows):
        for col in range(1, field.cols):
            boundaries.append((new_windows(tiles[row, col - 1], tiles[row, col]), wanted_windows(tiles[row, col])))
    full = sum(1 for new, wanted in boundaries if new == wanted)
    seven = sum(1 for new, _ in boundaries if new == ZERO_INDEX)
    say(f"  tile boundaries: new windows per boundary {' '.join(f'{new}/{wanted}' for new, wanted in boundaries)}")
    say(f"  new windows: {share(sum(new for new, _ in boundaries), sum(wanted for _, wanted in boundaries))} "
        f"of the candidates in the field; boundaries with all of them {share(full, len(boundaries))}, "
        f"with seven {share(seven, len(boundaries))}")

    # pixel steps
    steps = Steps()
    for row in range(field.rows):
        walk_row(field, row, steps)
    say(f"  pixel steps of one line a tile row with word reads: {steps.crossing} away from the picture edges, "
        f"{steps.clamped} at them; every scored window at once in {share(steps.together, steps.crossing)}")
    say(f"  word reads per pixel {steps.words / steps.pixels / 2:.3f} on each luma SRAM, "
        f"at most {steps.most} windows of 16 in one step")

    return {"property 1": whole == len(tiles) and steps.together == steps.crossing and steps.crossing > 0,
            "property 2": full == len(boundaries) and boundaries != []}


def check_folder(folder, say):
    verdicts = {}
    for name in FIELDS:
        for key, met in check_field(read_field(folder, name), say).items():
            verdicts[key] = verdicts.get(key, True) and met
    return verdicts


# ============================================================================
# Self-test
# ============================================================================

# Hand-made peaks of a 256x64 field that meet both properties. The E0 of
# row 0 move with h = 0, those of row 1 with h = 1, and E1 and E2 with h = -1,
# each with a dx that is a multiple of six and none kept across a boundary.
LOW = [(6, -2), (-6, -2), (12, -2), (-12, -2), (0, -2)]
GOOD_PEAKS = [
    [[(6, 0), LOW[0], LOW[2]], [(-6, 0), LOW[1], LOW[3]], [(12, 0), LOW[2], LOW[4]], [(-12, 0), LOW[3], LOW[0]]],
    [[(6, 2), LOW[1], LOW[3]], [(-6, 2), LOW[2], LOW[4]], [(12, 2), LOW[3], LOW[0]], [(-12, 2), LOW[4], LOW[1]]],
]


def good_field():
    peaks = [[[Peak(True, dx, dy) for dx, dy in tile] for tile in row] for row in GOOD_PEAKS]
    return Field("good", 256, 64, peaks)


def quiet(_):
    pass


def selftest(say):
    results = []
    field = good_field()
    verdicts = check_field(field, quiet)
    results.append(("hand-made table meets both properties", all(verdicts.values())))

    field = good_field()
    field.peaks[0][1][1] = Peak(True, 10, 0)
    verdicts = check_field(field, quiet)
    results.append(("one dx off the word phase fails property 1", not verdicts["property 1"]))

    field = good_field()
    field.peaks[1][2][2] = Peak(True, -6, 2)
    verdicts = check_field(field, quiet)
    results.append(("a repeated vector in a tile fails property 1", not verdicts["property 1"]))

    field = good_field()
    field.peaks[0][3][1] = Peak(True, 0, 3)
    verdicts = check_field(field, quiet)
    results.append(("an unscored E1 fails property 1", not verdicts["property 1"]))

    field = good_field()
    field.peaks[1][2][2] = field.peaks[1][1][2]
    verdicts = check_field(field, quiet)
    results.append(("an E2 kept across a boundary fails property 2", not verdicts["property 2"]))

    failed = 0
    for label, ok in results:
        say(f"{'PASS' if ok else 'FAIL'}  {label}")
        failed += not ok
    say(f"selftest: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Candidate windows and luma word reads of motion cases")
    parser.add_argument("folder", nargs="?", type=Path, help="folder of the motion case files")
    parser.add_argument("--selftest", action="store_true", help="check the checker on hand-made tables")
    arguments = parser.parse_args()

    if arguments.selftest:
        return selftest(print)
    if arguments.folder is None:
        parser.error("a case folder or --selftest is needed")

    try:
        verdicts = check_folder(arguments.folder, print)
    except CheckFailure as failure:
        print(f"luma-load: FAIL, {failure}")
        return 1
    unmet = [key for key, met in verdicts.items() if not met]
    if unmet:
        print(f"luma-load: FAIL, {' and '.join(unmet)} not met in {arguments.folder}")
        return 1
    print(f"luma-load: PASS, both properties met in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
