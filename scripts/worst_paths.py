#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Worst path of each path group from sign-off's timing
# ============================================================================

"""Reads the endpoint slacks that the sign-off command wrote for each mode
and corner (timing/MODE/CORNER/sta.tsv of its output folder) and writes the
worst path of each group of the block as a reStructuredText page.

usage: worst_paths.py SIGNOFF_OUT RUN_NAME OUTPUT.rst
"""

import fnmatch
import pathlib
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

# Mode, corner, delay sense and the checks taken at it
VIEWS = [
    ("func", SLOW, "max", ("setup", "output setup", "recovery")),
    ("func", FAST, "min", ("hold", "output hold", "removal")),
    ("shift", SLOW, "max", ("setup", "output setup", "recovery")),
    ("shift", FAST, "min", ("hold", "output hold", "removal")),
]

INTERFACES = [
    ("tile stream", ["tile_*"]),
    ("previous-field line stream", ["line_prev_*"]),
    ("current-field line stream", ["line_cur_*"]),
    ("next-field line stream", ["line_next_*"]),
    ("register ring", ["ring_in_*", "ring_out_*"]),
    ("output stream", ["out_*"]),
    ("test", ["scan_*", "test_mode"]),
]

TRACKER_START = ["spec_ram0.rdata*", "spec_ram1.rdata*", "u_peak_tracker.*"]
TRACKER_END = ["u_peak_tracker.entry_*"]


def fail(text):
    print(f"worst-paths: FAIL, {text}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def is_port(pin):
    return "/" not in pin


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_view(folder):
    path = folder / "sta.tsv"
    if not path.is_file():
        fail(f"no {path}")
    slacks = []
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: slack line of {len(fields)} fields")
            try:
                value = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[4]}' is no number")
            slacks.append({"sense": fields[1], "check": fields[2], "slack": value,
                           "end": fields[5], "start": fields[6]})
        elif fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path}:{number}: sink line of {len(fields)} fields")
            clocks[instance(fields[2])] = fields[1]
    if not slacks:
        fail(f"{path} holds no endpoint slack")
    return slacks, clocks


def group_of(row, clocks):
    start, end = row["start"], row["end"]
    start_inst, end_inst = instance(start), instance(end)
    groups = ["every path"]
    if row["check"] in ("recovery", "removal"):
        groups.append("asynchronous clears, recovery or removal")
    if re.search(r"\.u_macro/A_DOUT", start):
        groups.append("SRAM read to read register")
    if re.search(r"\.u_macro/", end):
        groups.append("into an SRAM")
    if matches(start_inst, TRACKER_START) and matches(end_inst, TRACKER_END):
        groups.append("tracker loop")
    if is_port(start) and start.startswith("xbus_in_"):
        groups.append("through-bus, west pins to first stage")
    if start_inst.startswith("u_xbus_stages.stage_one") and end_inst.startswith("u_xbus_stages.stage_two"):
        groups.append("through-bus, first to second stage")
    if is_port(end) and end.startswith("xbus_out_"):
        groups.append("through-bus, second stage to east pins")
    for name, patterns in INTERFACES:
        if is_port(start) and matches(start, patterns):
            groups.append(f"{name}, inputs")
        if is_port(end) and matches(end, patterns):
            groups.append(f"{name}, outputs")
    if is_port(start) and start in ("rst_n", "ring_rst_n"):
        groups.append("reset pins to their synchronizers")
    start_clock = clocks.get(start_inst)
    end_clock = clocks.get(end_inst)
    if start_clock and end_clock and start_clock != end_clock:
        groups.append(f"crossing {start_clock} to {end_clock}")
    return groups


def main():
    if len(sys.argv) != 4:
        fail("usage: worst_paths.py SIGNOFF_OUT RUN_NAME OUTPUT.rst")
    out = pathlib.Path(sys.argv[1])
    run_name = sys.argv[2]
    lines = []
    for mode, corner, sense, checks in VIEWS:
        slacks, clocks = read_view(out / "timing" / mode / corner)
        worst = {}
        for row in slacks:
            if row["sense"] != sense or row["check"] not in checks:
                continue
            for group in group_of(row, clocks):
                if group not in worst or row["slack"] < worst[group]["slack"]:
                    worst[group] = row
        kind = "setup" if sense == "max" else "hold"
        title = f"{mode}, {kind} at {corner}"
        lines += [title, "-" * len(title), "",
                  f"Worst {kind} path of each group in mode {mode} at {corner}, from run {run_name}.", "",
                  ".. list-table::", "   :header-rows: 1", "   :widths: 30 10 30 30", "",
                  "   * - Group", "     - Slack (ns)", "     - Startpoint", "     - Endpoint"]
        for group in sorted(worst):
            row = worst[group]
            lines += [f"   * - {group}", f"     - {row['slack']:+.3f}",
                      f"     - ``{row['start']}``", f"     - ``{row['end']}``"]
        lines.append("")
        if mode == "func":
            expected = ["SRAM read to read register", "tracker loop",
                        "through-bus, west pins to first stage", "through-bus, first to second stage",
                        "through-bus, second stage to east pins"]
            missing = [group for group in expected if group not in worst]
            if missing:
                fail(f"{mode} {corner}: no path found for {', '.join(missing)}")
        print(f"worst-paths: {title}: {len(worst)} groups, worst "
              f"{min(row['slack'] for row in worst.values()):+.3f} ns")

    title = f"{run_name}: worst path of each group"
    head = ["..", "   Generated by scripts/worst_paths.py from the sign-off run's timing folder;",
            "   do not edit by hand.", "", "=" * len(title), title, "=" * len(title), "",
            "The slacks below are the sign-off command's own, read from the endpoint",
            "slacks that it wrote for each mode and corner. Each row is the endpoint",
            "of the group with the least slack, with the startpoint of its worst path.",
            "A crossing row covers the paths under the crossings' bound of one core",
            "period.", ""]
    pathlib.Path(sys.argv[3]).write_text("\n".join(head + lines))
    print(f"worst-paths: wrote {sys.argv[3]}")


if __name__ == "__main__":
    main()
