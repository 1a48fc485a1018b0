#!/usr/bin/env python3
# ============================================================================
# simulate.py
# Four-state, through-bus and scan shift simulations
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import lanes

SCRIPTS = Path(__file__).resolve().parent

# Layout stages, oldest first, that leave a netlist with scan
NETLIST_STAGES = ["scan", "place", "cts", "route", "final"]

CHAINS = 8


class CheckFailure(Exception):
    pass


# Lines of the check's report, printed and kept for its file
report_lines = []


def say(text):
    print(text, flush=True)
    report_lines.append(text)


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckFailure(f"{name} is not set")
    return value


def existing(path):
    path = Path(path)
    if not path.is_file():
        raise CheckFailure(f"missing input {path}")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The newest stage whose files are no older than those of the stage before
# it. A stage left over from an earlier build is passed over.
def newest_netlist(build_dir, checks_dir):
    chosen = None
    chosen_time = 0.0
    for stage in NETLIST_STAGES:
        files = [build_dir / f"{stage}.{kind}" for kind in ("v", "def")]
        files = [path for path in files if path.is_file()]
        if not files:
            continue
        stamp = max(path.stat().st_mtime for path in files)
        if stamp < chosen_time:
            say(f"netlist: {stage} passed over, older than {chosen}")
            continue
        chosen, chosen_time = stage, stamp
    if chosen is None:
        raise CheckFailure(f"no netlist with scan in {build_dir}")

    verilog = build_dir / f"{chosen}.v"
    layout = build_dir / f"{chosen}.def"
    if verilog.is_file() and (not layout.is_file() or verilog.stat().st_mtime >= layout.stat().st_mtime):
        return verilog, f"{verilog}"

    # Only a layout: its netlist is written once and kept while current. It
    # is written under another name and then moved, so that a check running
    # beside this one never reads half of it.
    derived = checks_dir / f"{chosen}.v"
    if not derived.is_file() or derived.stat().st_mtime < layout.stat().st_mtime:
        command = shlex.split(environment("OPENROAD")) + ["-no_splash", "-exit", str(SCRIPTS / "write_netlist.tcl")]
        log = checks_dir / f"{chosen}_netlist.log"
        partial = checks_dir / f"{chosen}.v.{os.getpid()}"
        status, _ = run_logged(command, log, 600, {"NETLIST_DEF": str(layout), "NETLIST_OUT": str(partial)})
        if status != 0 or not partial.is_file() or partial.stat().st_size == 0:
            raise CheckFailure(f"no netlist written from {layout}, see {log}")
        partial.replace(derived)
    return derived, f"{derived} (written from {layout})"


def chain_lengths(report):
    lines = [line.split() for line in existing(report).read_text().splitlines() if line.strip()]
    if not lines or lines[0][:3] != ["chain", "clock", "length"]:
        raise CheckFailure(f"{report}: no chain table header")
    lengths = {}
    for words in lines[1:]:
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise CheckFailure(f"{report}: unparsed line: {' '.join(words)}")
        lengths[int(words[0])] = int(words[2])
    if sorted(lengths) != list(range(CHAINS)):
        raise CheckFailure(f"{report}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


# ----------------------------------------------------------------------------
# Running
# ----------------------------------------------------------------------------

def run_logged(command, log, timeout, extra_env=None):
    env = dict(os.environ)
    env.update(extra_env or {})
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"time-out after {timeout} s: {' '.join(command[:3])} ..., see {log}")
        except OSError as error:
            raise CheckFailure(f"cannot run {command[0]}: {error}")
    return result.returncode, time.monotonic() - start


def simulate(name, pattern, top, files, plusargs, checks_dir, timeout, stem=None):
    stem = stem or name.replace("-", "_")
    file_list = checks_dir / f"{stem}.f"
    file_list.write_text("\n".join(files) + "\n")
    text = pattern.format(top=top, files=file_list, plusargs=" ".join(plusargs))
    log = checks_dir / f"{stem}.log"
    status, seconds = run_logged(shlex.split(text), log, timeout)

    # The bench reports each line under its own name, and only its last
    # line decides
    own = [line for line in log.read_text(errors="replace").splitlines() if line.startswith(f"{name}:")]
    for line in own:
        say(line)
    say(f"{name}: simulation took {seconds:.0f} s, log {log}")
    if status != 0:
        raise CheckFailure(f"the simulator ended with status {status}, see {log}")
    if not own or not own[-1].startswith(f"{name}: PASS"):
        raise CheckFailure(f"no closing PASS line from the testbench, see {log}")
    if any(f"{name}: FAIL" in line for line in own):
        raise CheckFailure(f"the testbench reported a failure, see {log}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def four_state(arguments, checks_dir):
    rtl = arguments.rtl.split() if arguments.rtl else environment("RTL_FILES").split()
    models = environment("CELL_MODELS").split()
    files = ["+define+FUNCTIONAL"] + [str(existing(path)) for path in rtl + models]
    files.append(str(SCRIPTS / "four_state_tb.sv"))
    say(f"four-state: RTL of {len(rtl)} files from {Path(rtl[0]).parent}")
    simulate("four-state", environment("SIMULATE_RTL"), "four_state_tb", files, [], checks_dir, arguments.timeout)


def four_state_netlist(arguments, checks_dir):
    files = netlist_files(arguments, checks_dir, "four-state-netlist")
    files.append(str(SCRIPTS / "four_state_tb.sv"))
    simulate("four-state", environment("SIMULATE_NETLIST"), "four_state_tb", files, ["+stitched"], checks_dir,
             arguments.timeout, stem="four_state_netlist")


def netlist_files(arguments, checks_dir, name):
    if arguments.netlist:
        netlist, label = existing(arguments.netlist), arguments.netlist
    else:
        netlist, label = newest_netlist(Path(environment("BUILD_DIR")), checks_dir)
    say(f"{name}: netlist {label}")
    models = [str(existing(path)) for path in environment("CELL_MODELS").split()]
    return ["+define+FUNCTIONAL"] + models + [str(netlist)]


def xbus_latency(arguments, checks_dir):
    files = netlist_files(arguments, checks_dir, "xbus-latency")
    files.append(str(SCRIPTS / "xbus_latency_tb.sv"))
    simulate("xbus-latency", environment("SIMULATE_NETLIST"), "xbus_latency_tb", files, [], checks_dir,
             arguments.timeout)


def scan_shift(arguments, checks_dir):
    report = arguments.chains or str(Path(environment("BUILD_DIR")) / "scan_chains.rpt")
    lengths = chain_lengths(report)
    say(f"scan-shift: chain lengths from {report}")
    files = netlist_files(arguments, checks_dir, "scan-shift")
    files.append(str(SCRIPTS / "scan_shift_tb.sv"))
    plusargs = [f"+chain{chain}_length={length}" for chain, length in sorted(lengths.items())]
    simulate("scan-shift", environment("SIMULATE_NETLIST"), "scan_shift_tb", files, plusargs, checks_dir,
             arguments.timeout)


# Every run of the testbench, with a mutated copy of the block beside the
# testbench's own block on the same inputs. A run passes when the testbench
# passes and no output of the copy ever differed from the block's.
def mutant_lockstep(arguments, checks_dir):
    if not arguments.mutant_rtl:
        raise CheckFailure("no mutated RTL given (--mutant-rtl)")
    design = json.loads(existing("design.json").read_text())
    rtl = environment("RTL_FILES").split()
    mutant = arguments.mutant_rtl.split()
    models = environment("CELL_MODELS").split()
    bench = design["bench"]["files"]
    files = ["+define+FUNCTIONAL"] + [str(existing(path)) for path in rtl + mutant + models + bench]
    files.append(str(SCRIPTS / "mutant_lockstep_tb.sv"))
    top = "mutant_lockstep_tb"
    if arguments.lanes:
        top, configuration = lockstep_configuration(checks_dir, top, arguments.lanes)
        files.append(str(configuration))
    file_list = checks_dir / "mutant_lockstep.f"
    file_list.write_text("\n".join(files) + "\n")
    period = design["clocks"][0]["period_ns"]
    lanes_text = f"LANES {arguments.lanes}" if arguments.lanes else "LANES at the RTL's default"
    say(f"mutant-lockstep: mutated RTL of {len(mutant)} files from {Path(mutant[0]).parent}")
    say(f"mutant-lockstep: {lanes_text}, bench clock {period} ns")
    try:
        misses = lanes.read_misses()
    except lanes.CheckFailure as failure:
        raise CheckFailure(str(failure))

    failed = []
    samples = 0
    differed = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        words = shlex.split(plusargs) + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in shlex.split(plusargs))
        text = environment("SIMULATE_RTL").format(top=top, files=file_list, plusargs=" ".join(words))
        log = checks_dir / f"mutant_lockstep_{index}.log"
        status, seconds = run_logged(shlex.split(text), log, arguments.timeout)
        lines = log.read_text(errors="replace").splitlines()
        summary = [line for line in lines if line.startswith("LOCKSTEP ") and "samples compared" in line]
        passed = status == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        same = bool(summary) and summary[-1].endswith(" 0 differed") and not summary[-1].startswith("LOCKSTEP 0 ")
        verdict = "bench passed" if passed else "bench FAILED"
        counts = LOCKSTEP_COUNTS.match(summary[-1]) if summary else None
        if counts:
            samples += int(counts.group(1))
            differed += int(counts.group(2))

        # Both copies must run at the LANES asked for
        built = [LOCKSTEP_LANES.match(line) for line in lines]
        built = [(int(match.group(1)), int(match.group(2))) for match in built if match]
        lanes_right = not arguments.lanes or built == [(arguments.lanes, arguments.lanes)]

        # A listed miss compares up to the failure that the list names
        listed = misses.get((name, round(period, 3)))
        if listed:
            message, reason = listed
            failures = [line for line in lines if line.startswith("BENCH FAIL")]
            if passed:
                verdict = f"bench passed, but listed as a miss in {lanes.MISSES.name}: remove its row"
                passed = False
            elif failures and message in failures[0]:
                verdict = f"listed miss, {failures[0]} ({reason})"
                passed = True
        if not lanes_right:
            verdict += f", LANES of block and copy {built or 'not reported'} against {arguments.lanes}"
        say(f"  {name}: {verdict}, "
            f"{summary[-1][len('LOCKSTEP '):] if summary else 'no comparison'}, {seconds:.0f} s, log {log}")
        if not (passed and same and lanes_right):
            failed.append(name)
    runs = len(design["bench"]["plusargs"])
    say(f"mutant-lockstep: {lanes_text}, {runs} runs, {runs - len(failed)} passed, "
        f"{samples} samples compared, {differed} differed")
    if failed:
        raise CheckFailure(f"the mutant differed or a run failed in {', '.join(failed)}")
    say("mutant-lockstep: PASS, no output differed in any run")


LOCKSTEP_COUNTS = re.compile(r"^LOCKSTEP (\d+) samples compared, (\d+) differed$")
LOCKSTEP_LANES = re.compile(r"^LOCKSTEP LANES block (\d+), copy (\d+)$")


# The configuration sets LANES in both copies without a change to the
# testbench, which sign-off runs at the released value
def lockstep_configuration(checks_dir, top, lanes_value):
    name = f"{top}_lanes_{lanes_value}"
    path = checks_dir / f"{name}.sv"
    path.write_text(f"config {name};\n"
                    f"  design work.{top};\n"
                    f"  instance {top}.tb.{lanes.DUT_INSTANCE} use #(.LANES({lanes_value}));\n"
                    f"  instance {top}.mutant use #(.LANES({lanes_value}));\n"
                    f"endconfig\n")
    return name, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["four-state", "four-state-netlist", "xbus-latency", "scan-shift",
                                                "mutant-lockstep"])
    parser.add_argument("--mutant-rtl", help="mutated RTL, its modules renamed with the suffix _mutant")
    parser.add_argument("--lanes", type=int, help="LANES of both copies in the lockstep, the RTL's default if not given")
    parser.add_argument("--rtl", help="RTL files in place of RTL_FILES")
    parser.add_argument("--netlist", help="netlist in place of the newest one of the build")
    parser.add_argument("--chains", help="chain report in place of the build's")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    check = {"four-state": four_state, "four-state-netlist": four_state_netlist, "xbus-latency": xbus_latency, "scan-shift": scan_shift,
             "mutant-lockstep": mutant_lockstep}[arguments.check]
    if not os.environ.get("CHECKS_DIR"):
        say(f"{arguments.check}: FAIL, CHECKS_DIR is not set")
        return 1
    checks_dir = Path(os.environ["CHECKS_DIR"])
    checks_dir.mkdir(parents=True, exist_ok=True)

    status = 0
    try:
        check(arguments, checks_dir)
    except CheckFailure as failure:
        say(f"{arguments.check}: FAIL, {failure}")
        status = 1
    (checks_dir / f"{arguments.check.replace('-', '_')}.rpt").write_text("\n".join(report_lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
