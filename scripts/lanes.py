#!/usr/bin/env python3
# ============================================================================
# lanes.py
# Every testbench run at other LANES values
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The DUT's instance name in the testbench, as sign-off requires it
DUT_INSTANCE = "dut"

WORKLOAD_RUN = "test=workload"
MOTION_RUN = "test=motion"
MOTION_FIELDS = ("motion_even", "motion_odd")

FIELD_CYCLES = re.compile(r"^FIGURE field_cycles (\d+)$")
WORKLOAD_LANES = re.compile(r"^longest tile \d+ cycles at LANES (\d+),")
MOTION_RATE = re.compile(r"^(\w+): (\d+) output cycles for (\d+) pixels, (\d+\.\d+) cycles per pixel at LANES (\d+)$")
MOTION_FIELD_CYCLES = re.compile(r"^field (\d+): FIELD_CYCLES (\d+),")
WATCHDOG = re.compile(r"^test \S+, seed \d+, .*, watchdog (\d+) ns$")
RUN_END = re.compile(r"^\s*(\d+\.\d+) ns \d+ output lines, ")


class CheckFailure(Exception):
    pass


report_lines = []


def say(text=""):
    print(text, flush=True)
    report_lines.append(text)


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckFailure(f"{name} is not set")
    return value


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_stem(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

def read_design(name):
    description = ROOT / name
    if not description.is_file():
        raise CheckFailure(f"no design description {name}")
    design = json.loads(description.read_text())
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs", "data"):
        if not bench.get(key):
            raise CheckFailure(f"{name}: bench has no {key}")
    if not design.get("files") or not design.get("clocks"):
        raise CheckFailure(f"{name}: no RTL files or no clocks")
    names = [run_name(plusargs) for plusargs in bench["plusargs"]]
    for required in (WORKLOAD_RUN, MOTION_RUN):
        if required not in names:
            raise CheckFailure(f"{name}: no bench run {required}")
    for path in design["files"] + bench["files"] + bench["data"]:
        if not (ROOT / path).exists():
            raise CheckFailure(f"{name}: missing {path}")
    return design


# ----------------------------------------------------------------------------
# Build of one LANES value
# ----------------------------------------------------------------------------

# The configuration reaches the DUT's parameter without a change to the
# testbench, which sign-off runs at the released value.
def write_configuration(folder, bench_top, lanes):
    name = f"lanes_{lanes}_config"
    path = folder / f"{name}.sv"
    path.write_text(f"config {name};\n"
                    f"  design work.{bench_top};\n"
                    f"  instance {bench_top}.{DUT_INSTANCE} use #(.LANES({lanes}));\n"
                    f"endconfig\n")
    return name, path


# The testbench opens its case files under the data folders by relative
# path, so every run starts in the build folder, where each data folder is
# mirrored by links. Files of the replacement folder take the place of the
# ones with the same name.
def mirror_data(folder, data, replacement):
    for entry in data:
        source = ROOT / entry
        target = folder / entry
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            target.mkdir(exist_ok=True)
            for link in target.iterdir():
                if link.is_symlink():
                    link.unlink()
            for item in sorted(source.iterdir()):
                (target / item.name).symlink_to(item)
        else:
            if target.is_symlink() or target.exists():
                target.unlink()
            target.symlink_to(source)
    if replacement is None:
        return []
    replaced = []
    cases = folder / data[0]
    for item in sorted(replacement.iterdir()):
        if item.is_file() and item.suffix == ".hex":
            link = cases / item.name
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(item)
            replaced.append(item.name)
    if not replaced:
        raise CheckFailure(f"{replacement} holds no case files")
    return replaced


def build(design, lanes, out_dir, replacement, timeout):
    folder = (out_dir / f"lanes_{lanes}").resolve()
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    config_name, config_path = write_configuration(folder, bench["top"], lanes)

    files = ["+define+FUNCTIONAL"] + environment("CELL_MODELS").split()
    files += [str(ROOT / path) for path in design["files"] + bench["files"]]
    files.append(str(config_path))
    for path in files[1:]:
        if not Path(path).is_file():
            raise CheckFailure(f"missing input {path}")
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    replaced = mirror_data(folder, bench["data"], replacement)

    program = "bench"
    objects = folder / "obj"
    command = environment("BUILD_BENCH").format(timescale=bench.get("timescale") or "1ns/1ps",
                                                top=config_name, files=file_list, folder=objects,
                                                program=program)
    log = folder / "build.log"
    start = time.monotonic()
    status = run_logged(shlex.split(command), log, timeout, folder)
    seconds = time.monotonic() - start
    executable = objects / program
    if status != 0 or not executable.is_file():
        raise CheckFailure(f"LANES {lanes}: build failed with status {status}, see {log}")
    return folder, executable, replaced, seconds


def run_logged(command, log, timeout, folder):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            stream.write(f"\ntime-out after {timeout} s\n")
            return "time-out"
        except OSError as error:
            stream.write(f"\ncannot run {command[0]}: {error}\n")
            return "not started"
    return result.returncode


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, lanes, plusargs):
        self.lanes = lanes
        self.plusargs = plusargs
        self.name = run_name(plusargs)
        self.problems = []
        self.figures = []
        self.seconds = 0.0
        self.miss = None
        self.watchdog_ns = None
        self.end_ns = None


# Runs that fail at a given bench clock for a reason outside the design, each
# with the message that its failure must carry
MISSES = ROOT / "tests" / "bench_misses.tsv"


def read_misses(path=MISSES):
    misses = {}
    if not path.is_file():
        raise CheckFailure(f"no list of bench misses {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["run", "period_ns", "message", "reason"]:
        raise CheckFailure(f"{path} has no header line")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise CheckFailure(f"{path}:{number}: a row needs a run, a period, a message and a reason")
        try:
            period = float(fields[1])
        except ValueError:
            raise CheckFailure(f"{path}:{number}: period '{fields[1]}' is no number")
        misses[(fields[0], round(period, 3))] = (fields[2], fields[3])
    return misses


def judge_miss(run, period_ns, misses):
    listed = misses.get((run.name, round(period_ns, 3)))
    if not listed:
        return
    message, reason = listed
    if not run.problems:
        run.problems.append(f"listed as a miss at {period_ns} ns in {MISSES.name}, but passed: remove its row")
    elif any(message in problem for problem in run.problems) and \
            all(message in problem or problem.startswith("the simulation ended with status")
                for problem in run.problems):
        run.miss = f"listed miss, {'; '.join(run.problems)} ({reason})"
        run.problems = []
    else:
        run.problems.append(f"listed as a miss at {period_ns} ns, but failed with another message")


def judge_bench(run, lines, status):
    if status != 0:
        run.problems.append(f"the simulation ended with status {status}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        run.problems.append(failures[0])
    elif not verdicts or verdicts[-1] != "BENCH PASS":
        run.problems.append("no closing BENCH PASS line")


def check_lanes(run, reported):
    problem = f"the DUT reports LANES {reported}, built at {run.lanes}"
    if reported != run.lanes and problem not in run.problems:
        run.problems.append(problem)


def read_workload(run, lines):
    cycles = [int(match.group(1)) for match in map(FIELD_CYCLES.match, lines) if match]
    if len(cycles) != 1:
        run.problems.append(f"{len(cycles)} field_cycles figures, one expected")
    else:
        run.figures.append(("field_cycles", f"{cycles[0]}"))
    reported = [int(match.group(1)) for match in map(WORKLOAD_LANES.match, lines) if match]
    if not reported:
        run.problems.append("no LANES in the workload's tile line")
    for value in reported:
        check_lanes(run, value)


def read_motion(run, lines):
    rates = {}
    for match in map(MOTION_RATE.match, lines):
        if match:
            rates[match.group(1)] = match
            check_lanes(run, int(match.group(5)))
    field_cycles = {int(match.group(1)): match.group(2) for match in map(MOTION_FIELD_CYCLES.match, lines) if match}
    for index, field in enumerate(MOTION_FIELDS):
        if field not in rates:
            run.problems.append(f"no cycles per pixel for {field}")
            continue
        if index not in field_cycles:
            run.problems.append(f"no FIELD_CYCLES for {field}")
            continue
        match = rates[field]
        run.figures.append((field, f"{match.group(4)} cycles per pixel ({match.group(2)} cycles, "
                                   f"{match.group(3)} pixels), FIELD_CYCLES {field_cycles[index]}"))


# Simulated time of a run against its watchdog, which a passing run must print
def read_duration(run, lines):
    watchdogs = [float(match.group(1)) for match in map(WATCHDOG.match, lines) if match]
    ends = [float(match.group(1)) for match in map(RUN_END.match, lines) if match]
    if watchdogs:
        run.watchdog_ns = watchdogs[0]
    if ends:
        run.end_ns = ends[-1]
    if run.problems:
        return
    if len(watchdogs) != 1:
        run.problems.append(f"{len(watchdogs)} watchdog figures in the settings line, one expected")
    if not ends:
        run.problems.append("no closing line with the run's time")


def duration_text(run):
    if run.watchdog_ns is None or run.end_ns is None:
        return ""
    margin = (run.watchdog_ns / run.end_ns - 1.0) * 100.0
    return f"{run.end_ns:12,.0f} ns of {run.watchdog_ns:12,.0f} ns, margin {margin:5.1f}%"


def simulate(run, executable, folder, period_ns, timeout, misses):
    log = folder / f"{file_stem(run.name)}.log"
    command = [str(executable)] + shlex.split(run.plusargs) + [f"+period_ns={period_ns}"]
    start = time.monotonic()
    status = run_logged(command, log, timeout, folder)
    run.seconds = time.monotonic() - start
    run.log = log
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    judge_bench(run, lines, status)
    read_duration(run, lines)
    if run.name == WORKLOAD_RUN:
        read_workload(run, lines)
    elif run.name == MOTION_RUN:
        read_motion(run, lines)
    judge_miss(run, period_ns, misses)
    return run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", required=True, help="LANES values, separated by spaces")
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench files")
    parser.add_argument("--threads", type=int, default=4, help="builds and runs side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each build and run")
    parser.add_argument("--out", default="build/lanes")
    parser.add_argument("--cases", help="folder of case files that replace those of the same name")
    parser.add_argument("--only", help="names of the bench runs to run (test=motion), every run if not given")
    parser.add_argument("--period", type=float, help="bench clock in ns, the design's first clock if not given")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    status = 0
    try:
        status = check(arguments, out_dir)
    except CheckFailure as failure:
        say(f"lanes: FAIL, {failure}")
        status = 1
    (out_dir / "lanes.rpt").write_text("\n".join(report_lines) + "\n")
    return status


def check(arguments, out_dir):
    values = [int(word) for word in arguments.lanes.split()]
    if not values:
        raise CheckFailure("no LANES values given")
    design = read_design(arguments.design)
    say(f"design {arguments.design}")
    period_ns = arguments.period or design["clocks"][0]["period_ns"]
    say(f"bench clock {period_ns} ns")
    replacement = None
    if arguments.cases:
        replacement = (ROOT / arguments.cases).resolve()
        if not replacement.is_dir():
            raise CheckFailure(f"no case folder {arguments.cases}")

    plusargs = design["bench"]["plusargs"]
    if arguments.only:
        wanted = arguments.only.split()
        unknown = [name for name in wanted if name not in map(run_name, plusargs)]
        if unknown:
            raise CheckFailure(f"no bench run named {' '.join(unknown)}")
        plusargs = [entry for entry in plusargs if run_name(entry) in wanted]

    misses = read_misses()

    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        builds = {lanes: pool.submit(build, design, lanes, out_dir, replacement, arguments.timeout)
                  for lanes in values}
        runs = {}
        built = {}
        for lanes in values:
            try:
                built[lanes] = builds[lanes].result()
            except CheckFailure as failure:
                built[lanes] = failure
                continue
            folder, executable, _, _ = built[lanes]
            runs[lanes] = [pool.submit(simulate, Run(lanes, entry), executable, folder, period_ns,
                                       arguments.timeout, misses) for entry in plusargs]

    failed = 0
    total = 0
    missed = 0
    for lanes in values:
        say(f"LANES {lanes}")
        if isinstance(built[lanes], CheckFailure):
            say(f"  FAIL  build: {built[lanes]}")
            failed += len(plusargs)
            total += len(plusargs)
            continue
        folder, _, replaced, seconds = built[lanes]
        say(f"  built in {seconds:.0f} s into {folder}")
        if replaced:
            say(f"  case files replaced from {arguments.cases}: {' '.join(replaced)}")
        results = [future.result() for future in runs[lanes]]
        for run in results:
            for label, value in run.figures:
                say(f"  {run.name:14s} {label:14s} {value}")
        for run in results:
            total += 1
            verdict = "FAIL" if run.problems else "MISS" if run.miss else "PASS"
            failed += bool(run.problems)
            missed += bool(run.miss)
            detail = f"{duration_text(run):46s} {run.seconds:5.0f} s"
            if run.problems:
                detail += ", " + "; ".join(run.problems) + f", see {run.log}"
            elif run.miss:
                detail += ", " + run.miss + f", see {run.log}"
            say(f"  {verdict}  {run.name:55s} {detail}")

    if arguments.only:
        say(f"lanes: {len(plusargs)} of the {len(design['bench']['plusargs'])} bench runs were run")
    wall = time.monotonic() - start
    if failed:
        say(f"lanes: FAIL, {failed} of {total} runs failed, {wall:.0f} s")
        return 1
    if missed:
        say(f"lanes: PASS but for listed misses, {total - missed} of {total} runs passed at LANES "
            f"{' '.join(map(str, values))} with the bench clock at {period_ns} ns, {missed} ended as listed in "
            f"{MISSES.relative_to(ROOT)}, {wall:.0f} s")
        return 0
    say(f"lanes: PASS, {total} runs at LANES {' '.join(map(str, values))} with the bench clock at {period_ns} ns, "
        f"{wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
