#!/usr/bin/env python3
# ============================================================================
# assigner_load.py
# Vector assigner unit bench at several LANES values
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "model"))

import numpy as np  # noqa: E402

import mcdi_model as model  # noqa: E402

NAME = "assigner-load"
CASES = ROOT / "tests" / "cases" / "assigner_load"
BENCH = ROOT / "tests" / "vector_assigner"
BENCH_FILES = ("luma_store_model.sv", "vector_table_model.sv", "vector_assigner_tb.sv")
UNIT_TOP = "vector_assigner"
WORD_SAMPLES = 6

OWN_LINE = re.compile(rf"^{NAME}: ")
FIGURE = re.compile(r"^FIGURE (\w+) (\d+(?:\.\d+)?)")
DIFFER = re.compile(rf"^{NAME}: FAIL, \w+ at LANES \d+: (\d+) of \d+ pairs differ")


# Rate runs leave the output and the reads free, function runs stall the
# output, refuse grants at random and store the table's rows late
@dataclass
class Run:
    name: str
    case: str
    plusargs: list = field(default_factory=list)
    rate: bool = True


RUNS = [
    Run("worst", "worst"),
    Run("worst_stalls", "worst", ["+stall=40", "+refuse=15", "+store_gap=3000", "+seed=3"], rate=False),
    Run("worst_odd", "worst_odd"),
    Run("motion_even", "motion_even"),
    Run("edges_stalls", "edges", ["+stall=25", "+refuse=10", "+store_gap=500", "+seed=5"], rate=False),
]


class CheckFailure(Exception):
    pass


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckFailure(f"{name} is not set")
    return value


# ----------------------------------------------------------------------------
# RTL of the unit
# ----------------------------------------------------------------------------

# The unit's files are the assigner and every module that it instantiates,
# found by name in the RTL list
def unit_files(rtl):
    files = {Path(path).stem: Path(path) for path in rtl}
    if UNIT_TOP not in files:
        raise CheckFailure(f"no {UNIT_TOP}.sv in the RTL list")
    wanted = [UNIT_TOP]
    for name in wanted:
        path = files[name]
        if not path.is_file():
            raise CheckFailure(f"missing RTL {path}")
        text = path.read_text()
        for other in files:
            if other not in wanted and re.search(rf"^\s*{other}\s*(#|\w+\s*\()", text, re.MULTILINE):
                wanted.append(other)
    return [str(files[name].resolve()) for name in wanted]


# ----------------------------------------------------------------------------
# Case data
# ----------------------------------------------------------------------------

def read_words(path):
    if not path.is_file():
        raise CheckFailure(f"missing {path}")
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            words.append(int(text, 16))
        except ValueError:
            raise CheckFailure(f"{path}:{number}: not a hexadecimal word: {text!r}") from None
    return words


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_case(name):
    params = read_words(CASES / f"{name}_params.hex")
    if len(params) not in (10, 11):
        raise CheckFailure(f"{name}_params.hex holds {len(params)} words, 10 or 11 expected")
    case = model.Case(*[signed(word, 32) for word in params])
    entries = read_words(CASES / f"{name}_table.hex")
    if len(entries) != case.rows * case.cols * model.CANDIDATES:
        raise CheckFailure(f"{name}_table.hex holds {len(entries)} entries, "
                           f"{case.rows * case.cols * model.CANDIDATES} expected")
    table = np.zeros((case.rows, case.cols, model.CANDIDATES, 3), dtype=np.int64)
    for position, word in enumerate(entries):
        tile, index = divmod(position, model.CANDIDATES)
        row, col = divmod(tile, case.cols)
        table[row, col, index] = (word >> 7 & 1, signed(word, 5), signed(word >> 5, 2))
    return case, table


# Line L's words in the line store's order, six samples each from bit 0.
# Samples right of the picture hold noise, as the stream's word buffer
# leaves older samples there.
def image_words(luma, width, generator):
    lines = luma.shape[0]
    line_words = -(-width // WORD_SAMPLES)
    padded = generator.integers(0, 1024, (lines, line_words * WORD_SAMPLES), dtype=np.int64)
    padded[:, :width] = luma
    samples = padded.reshape(lines, line_words, WORD_SAMPLES)
    words = np.zeros((lines, line_words), dtype=np.uint64)
    for j in range(WORD_SAMPLES):
        words |= samples[:, :, j].astype(np.uint64) << np.uint64(10 * j)
    return words.reshape(-1)


@dataclass
class Expected:
    words: list
    winners: list
    vectors: list
    samples: list


# Per pair: [63:61] winner of the even pixel, [60:58] winner of the odd
# pixel, [57:51] its (dx, h), [46:0] pair_data as the assigner sends it
def expected_pairs(case, table, fields):
    prev_luma = fields[0].luma
    next_luma = fields[2].luma
    last = case.lines - 1
    x = np.arange(case.width)
    result = Expected([], [], [], [])
    for line in range(case.lines):
        _, winners = model.interpolate_line(line, case, fields, table)
        entries = table[line >> 5, x >> 6, winners]
        dx = entries[:, 1]
        h = entries[:, 2]
        p = prev_luma[np.clip(line - h, 0, last), np.clip(x - dx, 0, case.width - 1)]
        n = next_luma[np.clip(line + h, 0, last), np.clip(x + dx, 0, case.width - 1)]
        result.winners.append(winners)
        result.vectors.append(np.stack([dx, h], axis=1))
        result.samples.append(np.stack([p, n], axis=1))
    return result


# Odd pixels carry no vector, so a winner whose centre samples another
# scored candidate of another vector also gives cannot be told from it
def hidden_odd_winners(case, table, fields, expected):
    prev_luma = fields[0].luma
    next_luma = fields[2].luma
    last = case.lines - 1
    hidden = 0
    for line in range(case.lines):
        for x in range(1, case.width, 2):
            want = tuple(int(v) for v in expected.samples[line][x])
            vector = tuple(int(v) for v in expected.vectors[line][x])
            for scored, dx, h in table[line >> 5, x >> 6].tolist():
                if not scored or (dx, h) == vector:
                    continue
                p = int(prev_luma[min(max(line - h, 0), last), min(max(x - dx, 0), case.width - 1)])
                n = int(next_luma[min(max(line + h, 0), last), min(max(x + dx, 0), case.width - 1)])
                if (p, n) == want:
                    hidden += 1
                    break
    return hidden


def pack(expected):
    words = []
    for winners, vectors, samples in zip(expected.winners, expected.vectors, expected.samples):
        for even in range(0, len(winners), 2):
            dx, h = (int(v) for v in vectors[even])
            odd_dx, odd_h = (int(v) for v in vectors[even + 1])
            word = (int(winners[even]) << 61) | (int(winners[even + 1]) << 58)
            word |= ((odd_dx & 31) << 53) | ((odd_h & 3) << 51)
            word |= ((dx & 31) << 42) | ((h & 3) << 40)
            word |= (int(samples[even][0]) << 30) | (int(samples[even][1]) << 20)
            word |= (int(samples[even + 1][0]) << 10) | int(samples[even + 1][1])
            words.append(word)
    return words


# The bad input: the even pixel of the first pair from `start` on whose
# runner-up candidate sends other values is given that candidate as winner
def corrupt(case, table, fields, expected, start):
    prev_luma = fields[0].luma
    next_luma = fields[2].luma
    last = case.lines - 1
    half = case.width // 2
    for index in range(start, case.lines * half):
        line, beat = divmod(index, half)
        x = 2 * beat
        winner = int(expected.winners[line][x])
        for other in range(model.CANDIDATES):
            scored, dx, h = (int(v) for v in table[line >> 5, x >> 6, other])
            if not scored or other == winner:
                continue
            p = int(prev_luma[min(max(line - h, 0), last), min(max(x - dx, 0), case.width - 1)])
            n = int(next_luma[min(max(line + h, 0), last), min(max(x + dx, 0), case.width - 1)])
            if (dx, h, p, n) != (*map(int, expected.vectors[line][x]), *map(int, expected.samples[line][x])):
                expected.winners[line][x] = other
                expected.vectors[line][x] = (dx, h)
                expected.samples[line][x] = (p, n)
                return line, x, other
    raise CheckFailure("no pixel to corrupt")


def prepare(name, out_dir, corrupt_from=None):
    case, table = read_case(name)
    fields = model.make_fields(case)
    generator = np.random.default_rng(case.seed)
    folder = out_dir / name
    folder.mkdir(parents=True, exist_ok=True)
    files = {"prev": folder / "prev.hex", "next": folder / "next.hex", "table": CASES / f"{name}_table.hex",
             "expected": folder / "expected.hex"}
    for key, luma in (("prev", fields[0].luma), ("next", fields[2].luma)):
        words = image_words(luma, case.width, generator)
        files[key].write_text("\n".join(f"{int(word):016x}" for word in words) + "\n")
    expected = expected_pairs(case, table, fields)
    hidden = hidden_odd_winners(case, table, fields, expected)
    bad = None
    if corrupt_from is not None:
        bad = corrupt(case, table, fields, expected, corrupt_from)
    files["expected"].write_text("\n".join(f"{word:016x}" for word in pack(expected)) + "\n")
    plusargs = [f"+case={name}", f"+width={case.width}", f"+lines={case.lines}"]
    plusargs += [f"+{key}={path.resolve()}" for key, path in files.items()]
    return plusargs, bad, hidden


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The DUT's parameter is set by a top of the run's own, which any simulator
# takes
def wrapper(folder, lanes):
    path = folder / "assigner_bench.sv"
    path.write_text("`timescale 1ns/1ps\n\n"
                    "module assigner_bench;\n\n"
                    f"  vector_assigner_tb #(\n    .LANES ({lanes})\n  ) u_bench ();\n\n"
                    "endmodule\n")
    return path


@dataclass
class Result:
    run: Run
    lanes: int
    problems: list = field(default_factory=list)
    lines: list = field(default_factory=list)
    figures: dict = field(default_factory=dict)
    seconds: float = 0.0
    log: Path = None


def simulate(run, lanes, rtl, case_plusargs, out_dir, timeout):
    folder = out_dir / f"{run.name}_lanes_{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    files = rtl + [str(BENCH / name) for name in BENCH_FILES] + [str(wrapper(folder, lanes))]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files) + "\n")
    command = environment("SIMULATE_RTL").format(top="assigner_bench", files=file_list,
                                                 plusargs=" ".join(case_plusargs + run.plusargs))
    result = Result(run, lanes, log=folder / "simulation.log")
    start = time.monotonic()
    with open(result.log, "w") as stream:
        try:
            status = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {timeout} s"
        except OSError as error:
            status = f"not started: {error}"
    result.seconds = time.monotonic() - start

    text = result.log.read_text(errors="replace").splitlines()
    result.lines = [line for line in text if OWN_LINE.match(line)]
    for match in map(FIGURE.match, text):
        if match:
            result.figures[match.group(1)] = match.group(2)
    if status != 0:
        result.problems.append(f"the simulator ended with status {status}")
    verdicts = [line for line in result.lines if line.startswith(f"{NAME}: PASS") or line.startswith(f"{NAME}: FAIL")]
    if not verdicts or not verdicts[-1].startswith(f"{NAME}: PASS"):
        failures = [line for line in result.lines if line.startswith(f"{NAME}: FAIL")]
        result.problems.append(failures[0] if failures else "no closing PASS line")
    elif any(line.startswith(f"{NAME}: FAIL") for line in result.lines):
        result.problems.append("FAIL lines before the PASS line")
    if "cycles_per_pixel" not in result.figures:
        result.problems.append("no FIGURE cycles_per_pixel")
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def rtl_list(arguments):
    rtl = arguments.rtl.split() if arguments.rtl else environment("RTL_FILES").split()
    return unit_files([str(ROOT / path) if not Path(path).is_absolute() else path for path in rtl])


def run_all(arguments, out_dir, say):
    rtl = rtl_list(arguments)
    values = [int(word) for word in arguments.lanes.split()]
    wanted = arguments.only.split() if arguments.only else [run.name for run in RUNS]
    unknown = [name for name in wanted if name not in [run.name for run in RUNS]]
    if unknown:
        raise CheckFailure(f"no run named {' '.join(unknown)}")
    runs = [run for run in RUNS if run.name in wanted]
    if not values or not runs:
        raise CheckFailure("no LANES values or no runs")
    say(f"{NAME}: RTL {' '.join(Path(path).name for path in rtl)} from {Path(rtl[0]).parent}")

    prepared = {}
    for run in runs:
        if run.case not in prepared:
            prepared[run.case], _, hidden = prepare(run.case, out_dir)
            say(f"{NAME}: {run.case}: {hidden} odd pixels whose winner's centre samples another vector also gives")

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(simulate, run, lanes, rtl, prepared[run.case], out_dir, arguments.timeout)
                   for run in runs for lanes in values]
        results = [future.result() for future in futures]

    failed = 0
    say("Longest gaps from the last pair of a tile to the first of the next, in cycles:")
    say(f"{'run':14s} {'LANES':>5s}  {'cycles/pixel':>12s}  {'worst tile':>10s}  {'gap in line':>11s}  "
        f"{'at line end':>11s}  verdict")
    for result in results:
        rate = result.figures.get("cycles_per_pixel", "-")
        tile = result.figures.get("tile_cycles_per_pixel_max", "-")
        gap = result.figures.get("boundary_gap_max", "-")
        line_end = result.figures.get("line_end_gap_max", "-")
        verdict = "PASS" if not result.problems else "FAIL"
        kind = "" if result.run.rate else " (stalled, function only)"
        say(f"{result.run.name:14s} {result.lanes:5d}  {rate:>12s}  {tile:>10s}  {gap:>11s}  {line_end:>11s}  "
            f"{verdict}{kind}, {result.seconds:.0f} s")
        if result.problems:
            failed += 1
            for line in result.lines[:12]:
                say(f"    {line}")
            say(f"    {'; '.join(result.problems)}, see {result.log}")
    wall = time.monotonic() - start
    if failed:
        say(f"{NAME}: FAIL, {failed} of {len(results)} runs failed, {wall:.0f} s")
        return 1
    say(f"{NAME}: PASS, {len(results)} runs at LANES {' '.join(map(str, values))}, {wall:.0f} s")
    return 0


# One run with a wrong expected winner, which must fail on exactly that pixel
def run_bad(arguments, out_dir, say):
    rtl = rtl_list(arguments)
    lanes = int(arguments.lanes.split()[0])
    run = RUNS[0]
    plusargs, (line, x, other), _ = prepare(run.case, out_dir / "bad", corrupt_from=arguments.bad)
    say(f"{NAME}-test: expected winner of line {line} pixel {x} set to candidate {other}, LANES {lanes}")
    result = simulate(run, lanes, rtl, plusargs, out_dir / "bad", arguments.timeout)
    failures = [text for text in result.lines if text.startswith(f"{NAME}: FAIL, line")]
    for text in result.lines:
        if "FAIL" in text:
            say(f"    {text}")
    counted = [match.group(1) for match in map(DIFFER.match, result.lines) if match]
    caught = (len(failures) == 1 and failures[0].startswith(f"{NAME}: FAIL, line {line} pixel {x}: winner {other} ")
              and counted == ["1"])
    if not caught:
        say(f"{NAME}-test: FAIL, the bench did not report exactly that pixel, see {result.log}")
        return 1
    say(f"{NAME}-test: PASS, the bench failed on line {line} pixel {x} alone")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Vector assigner unit bench at several LANES values")
    parser.add_argument("--lanes", default="2 4 8", help="LANES values, separated by spaces")
    parser.add_argument("--only", help="names of the runs to run, every run if not given")
    parser.add_argument("--rtl", help="RTL files in place of RTL_FILES; the unit's are taken by name")
    parser.add_argument("--threads", type=int, default=3, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    parser.add_argument("--bad", type=int, metavar="PAIR",
                        help="corrupt the expected winner at or after this pair and expect the failure")
    arguments = parser.parse_args()

    report = []

    def say(text):
        print(text, flush=True)
        report.append(text)

    try:
        out_dir = Path(environment("CHECKS_DIR")).resolve() / "assigner_load"
        out_dir.mkdir(parents=True, exist_ok=True)
        status = run_bad(arguments, out_dir, say) if arguments.bad is not None else run_all(arguments, out_dir, say)
    except CheckFailure as failure:
        say(f"{NAME}: FAIL, {failure}")
        return 1
    (out_dir / ("assigner_load_test.rpt" if arguments.bad is not None else "assigner_load.rpt")).write_text(
        "\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
