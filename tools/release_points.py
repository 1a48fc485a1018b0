#!/usr/bin/env python3
# ============================================================================
# release_points.py
# Compare points of the release sweep, by name
# ============================================================================

import argparse
import json
import re
import sys

KIND_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")


def fail(message):
    print(f"release points: {message}", file=sys.stderr)
    sys.exit(1)


def macro_inputs(liberty_files, macro_cells):
    pins = {}
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell in macro_cells:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and cell in macro_cells and pin:
                if found.group(1) == "input":
                    pins.setdefault(cell, set()).add(pin)
                pin = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--hold", required=True)
    arguments = parser.parse_args()

    # ------------------------------------------------------------------------
    # Sweep verdict
    # ------------------------------------------------------------------------

    report = json.load(open(arguments.report))
    differing = []
    if arguments.status == 0:
        if report.get("verdict") != "EQUIVALENT" or report["comparison"]["differences_found"]:
            fail("exit 0 without a verdict of EQUIVALENT")
    elif arguments.status == 2:
        codes = [reason["code"] for reason in report.get("reasons", [])]
        if codes != ["points-left"]:
            fail(f"no answer ({', '.join(codes) or report.get('why', 'no reason given')})")
        detail = report["reasons"][0]["detail"]
        found = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", detail)
        if not found:
            fail(f"unparsed sweep result: {detail}")
        if int(found.group(2)):
            fail(f"{found.group(2)} compare points not decided")
        # The reason names every point; the diagnosis details only some
        objects = report["reasons"][0]["objects"]
        for entry in objects:
            if not entry.startswith("differs "):
                fail(f"unparsed compare point {entry}")
        differing = [entry[len("differs "):] for entry in objects]
        if len(differing) != int(found.group(1)) or report["reasons"][0]["objects_count"] != len(differing):
            fail(f"{found.group(1)} points differ, but the report names {len(differing)}")
    else:
        fail(f"the sweep ended with {arguments.status}: {report.get('why', '')}")

    # ------------------------------------------------------------------------
    # Names
    # ------------------------------------------------------------------------

    cells = {}
    for line in open(arguments.cells).read().splitlines()[1:]:
        name, kind, side, _ = line.split("\t")
        cells[name] = (kind, side)

    text = open(arguments.netlist).read()
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.M))
    macro_cells = set(arguments.macro)
    macros = {}
    for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if cell in macro_cells:
            macros[instance.lstrip("\\")] = cell
    inputs = macro_inputs(arguments.liberty, macro_cells)

    points = {}
    for name, (kind, side) in cells.items():
        status = {"both": "equal", "candidate": "new", "reference": "gone"}[side]
        points[name] = [kind, status]
    for port in outputs:
        points[port] = ["output", "equal"]
    for instance, cell in macros.items():
        for pin in inputs.get(cell, ()):
            points[f"{instance}.{pin}"] = ["macro pin", "equal"]

    # ------------------------------------------------------------------------
    # Differences
    # ------------------------------------------------------------------------

    held = set()
    for point in differing:
        base = point.rsplit(":", 1)[0] if ":" in point else point
        key = KIND_SUFFIX.sub("", base)
        bus = re.sub(r"\[\d+\]$", "", base)
        if key in cells:
            held.add(key)
            if points[key][1] == "equal":
                points[key][1] = "unequal"
        elif bus in points and points[bus][0] in ("output", "macro pin"):
            points[bus][1] = "unequal"
        else:
            fail(f"unparsed compare point {point}")

    with open(arguments.points, "w") as table:
        table.write("point\tclass\tstatus\n")
        for name in sorted(points):
            table.write(f"{name}\t{points[name][0]}\t{points[name][1]}\n")
    with open(arguments.hold, "w") as table:
        for key in sorted(held):
            table.write(key + "\n")
    print(f"release points: {len(points)} points, {len(differing)} differing pins on {len(held)} cells")


if __name__ == "__main__":
    main()
