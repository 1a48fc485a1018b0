#!/usr/bin/env python3
# ============================================================================
# spare_centres.py
# Spare-island centres from the registers of the likeliest units
# ============================================================================

"""Chooses the fewest island centres, on a grid, such that every register of
the named units lies within the reach (Manhattan, um) of a centre, and
writes them as a Tcl list for flow/spares.tcl. Centres inside an
SRAM, a placement blockage or a region, or outside the core, are not candidates."""

import argparse
import re
import sys
from pathlib import Path


def read_def(path, units, skip):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    registers = []
    macros = []
    # Placement blockages (the SRAM keep-outs) and regions (the through-bus
    # stages) hold no island
    blocked = []
    for box in re.findall(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        blocked.append([int(value) / scale for value in box])
    if "\nREGIONS" in text:
        regions = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions):
            blocked.append([int(value) / scale for value in box])
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for name, master, x, y, _ in pattern.findall(components):
        x, y = int(x) / scale, int(y) / scale
        if master.startswith("RM_"):
            macros.append((name, x, y))
            continue
        if not re.match(r"sg13g2_s?df", master):
            continue
        parts = name.split(".")
        if parts[0] in units and not (len(parts) > 1 and parts[1] in skip):
            registers.append((name, x, y))
    return die, registers, macros, blocked


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--units", required=True, help="top-level instances whose registers need a spare in reach")
    parser.add_argument("--skip", default="", help="instances inside those units that do not")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--macro-size", nargs=2, type=float, required=True, help="SRAM width and height, um")
    parser.add_argument("--clearance", type=float, required=True, help="from SRAMs, blockages and regions, um")
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--measure", help="a routed DEF, whose placed islands are measured")
    parser.add_argument("--spread", type=float, default=50.0, help="allowed spread of an island's cells, um")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    if arguments.measure:
        return measure(arguments)

    units = set(arguments.units.split())
    skip = set(arguments.skip.split())
    die, registers, macros, blocked = read_def(arguments.def_file, units, skip)
    if not registers:
        print("spares: FAIL, no register of the named units in the layout", file=sys.stderr)
        return 1
    found = {name.split(".")[0] for name, _, _ in registers}
    if found != units:
        print(f"spares: FAIL, no registers of {sorted(units - found)}", file=sys.stderr)
        return 1

    # Candidates on the grid, clear of the SRAMs, blockages and regions
    width, height = arguments.macro_size
    margin = arguments.core_margin
    clearance = arguments.clearance
    boxes = blocked + [[macro_x, macro_y, macro_x + width, macro_y + height] for _, macro_x, macro_y in macros]
    candidates = []
    x = die[0] + margin + arguments.pitch / 2
    while x < die[2] - margin:
        y = die[1] + margin + arguments.pitch / 2
        while y < die[3] - margin:
            if not any(box[0] - clearance <= x <= box[2] + clearance and box[1] - clearance <= y <= box[3] + clearance
                       for box in boxes):
                candidates.append((x, y))
            y += arguments.pitch
        x += arguments.pitch

    # Greedy cover: each step takes the centre that reaches most of the rest
    reach = arguments.reach
    left = set(range(len(registers)))
    centres = []
    while left:
        best = None
        best_cover = set()
        for candidate in candidates:
            cover = {index for index in left
                     if abs(registers[index][1] - candidate[0]) + abs(registers[index][2] - candidate[1]) <= reach}
            if len(cover) > len(best_cover):
                best, best_cover = candidate, cover
        if best is None:
            names = [registers[index][0] for index in sorted(left)[:5]]
            print(f"spares: FAIL, {len(left)} registers out of reach of every candidate, e.g. {names}", file=sys.stderr)
            return 1
        centres.append(best)
        left -= best_cover

    centres.sort(key=lambda centre: (-centre[1], centre[0]))
    lines = [f"# generated by flow/spare_centres.py from {Path(arguments.def_file).name}; do not edit",
             f"# {len(registers)} registers of {' '.join(sorted(units))} within {reach:g} um of a centre",
             "set spare_centres {"]
    lines += [f"  {{{x:.2f} {y:.2f}}}" for x, y in centres]
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    report = [f"spares: {len(registers)} registers of {len(units)} units, reach {reach:g} um, "
              f"{len(candidates)} candidate centres at a {arguments.pitch:g} um pitch, {len(centres)} islands"]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def measure(arguments):
    """Distance from each register of the units to the buffer of the nearest
    placed island, against the reach and the spread of an island"""
    units = set(arguments.units.split())
    skip = set(arguments.skip.split())
    _, registers, macros, _ = read_def(arguments.def_file, units, skip)
    text = Path(arguments.measure).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    anchors = [(name, int(x) / scale, int(y) / scale) for name, x, y in
               re.findall(r"^\s*- (spare_\d+_buf_4_1) \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)]
    if not anchors:
        print("spares: FAIL, no placed island buffer (spare_NN_buf_4_1) in the routed DEF", file=sys.stderr)
        return 1
    width, height = arguments.macro_size
    boxes = [(x, y, x + width, y + height) for _, x, y in macros]

    def crosses(ax, ay, bx, by):
        # Both L-shaped paths between the points run through an SRAM
        def blocked(points):
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                for box in boxes:
                    if min(x0, x1) < box[2] and box[0] < max(x0, x1) and min(y0, y1) < box[3] and box[1] < max(y0, y1):
                        return True
                    if x0 == x1 and box[0] < x0 < box[2] and min(y0, y1) < box[3] and box[1] < max(y0, y1):
                        return True
                    if y0 == y1 and box[1] < y0 < box[3] and min(x0, x1) < box[2] and box[0] < max(x0, x1):
                        return True
            return False
        return blocked([(ax, ay), (bx, ay), (bx, by)]) and blocked([(ax, ay), (ax, by), (bx, by)])

    worst = (0.0, "", "")
    across = 0
    limit = arguments.reach + arguments.spread
    beyond = []
    for name, x, y in registers:
        distance, anchor, anchor_x, anchor_y = min((abs(x - ax) + abs(y - ay), an, ax, ay) for an, ax, ay in anchors)
        if distance > worst[0]:
            worst = (distance, name, anchor)
        if crosses(x, y, anchor_x, anchor_y):
            across += 1
        if distance > limit:
            beyond.append(name)
    lines = [f"spares: {len(anchors)} placed islands, {len(registers)} registers of {len(units)} units",
             f"spares: worst distance {worst[0]:.1f} um, from {worst[1]} to {worst[2]}",
             f"spares: {across} registers whose nearest island lies across an SRAM on both L-shaped paths",
             f"spares: {len(beyond)} registers beyond {limit:g} um (reach {arguments.reach:g} and island spread {arguments.spread:g})"]
    verdict = "PASS" if not beyond else "FAIL"
    lines.append(f"spares: {verdict}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not beyond else 1


if __name__ == "__main__":
    sys.exit(main())
