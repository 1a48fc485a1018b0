#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Outline and pin shapes of a build against a release's pin table
# ============================================================================

# Usage: check_pins.py REFERENCE [--table TABLE] [--def DEF]
#
# REFERENCE is a table that pin_table.py wrote from a released abstract.
# --table compares the table of the build's abstract with it, --def the
# die area and PINS section of the build's DEF (database units divided by
# its UNITS DISTANCE MICRONS). Values are compared as numbers, so 1000.7 and
# 1000.70 are one coordinate. Each pin that differs gets one line:
#
#   moved   pin NAME: its shapes' layers and sizes are the same, their places not
#   changed pin NAME: a layer, size, count of shapes, direction or use differs
#   added   pin NAME: not in the reference
#   removed pin NAME: in the reference only
#
# and a line per view ends with PASS or FAIL. The exit status is 0 when
# every view equals the reference, 1 when one differs and 2 when a file is
# missing or cannot be read.

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pin_table import Unreadable, name_key, read_def, read_table, show  # noqa: E402


def table_source(table):
    """The view and note that a table's first line names"""
    return table["header"].split(" from ", 1)[-1].split(";", 1)[0]


def shape_text(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({show(x1)} {show(y1)} {show(x2)} {show(y2)})"


def box_text(shape):
    return f"({' '.join(show(value) for value in shape[1:])})"


def size_of(shape):
    layer, x1, y1, x2, y2 = shape
    return (layer, x2 - x1, y2 - y1)


def pin_faults(name, expected, actual):
    """The line of one pin present on both sides, or None when equal"""
    parts = []
    kind = None
    for field in ("direction", "use"):
        if expected[field] != actual[field]:
            parts.append(f"{field} {expected[field]} -> {actual[field]}")
            kind = "changed"
    before = Counter(expected["shapes"])
    after = Counter(actual["shapes"])
    if before != after:
        lost = sorted((before - after).elements())
        new = sorted((after - before).elements())
        same_sizes = len(lost) == len(new) and sorted(map(size_of, lost)) == sorted(map(size_of, new))
        same_boxes = len(lost) == len(new) and sorted(shape[1:] for shape in lost) == sorted(shape[1:] for shape in new)
        if same_sizes:
            # Pair the shapes of one layer and size in position order
            lost.sort(key=lambda shape: (size_of(shape), shape[1:]))
            new.sort(key=lambda shape: (size_of(shape), shape[1:]))
            for old, now in zip(lost, new):
                dx, dy = now[1] - old[1], now[2] - old[2]
                parts.append(f"{shape_text(old)} -> {box_text(now)}, by ({show(dx)} {show(dy)})")
            kind = kind or "moved"
        elif same_boxes:
            lost.sort(key=lambda shape: shape[1:])
            new.sort(key=lambda shape: shape[1:])
            for old, now in zip(lost, new):
                parts.append(f"layer {old[0]} -> {now[0]} at {box_text(old)}")
            kind = "changed"
        else:
            if lost:
                parts.append(f"{len(lost)} shapes only in the reference: "
                             + ", ".join(shape_text(shape) for shape in lost[:4]) + (" ..." if len(lost) > 4 else ""))
            if new:
                parts.append(f"{len(new)} shapes only in the view: "
                             + ", ".join(shape_text(shape) for shape in new[:4]) + (" ..." if len(new) > 4 else ""))
            kind = "changed"
    if not parts:
        return None
    return kind, f"{kind:<7} pin {name}: " + "; ".join(parts)


def shapes_text(pin):
    if not pin["shapes"]:
        return "no shape"
    text = ", ".join(shape_text(shape) for shape in sorted(pin["shapes"])[:4])
    return text + (f" and {len(pin['shapes']) - 4} more" if len(pin["shapes"]) > 4 else "")


def compare(label, view, reference, outline_faults, pins):
    """Prints the faults of one view and its verdict; True when equal"""
    expected = reference["pins"]
    counts = Counter()
    lines = []
    for name in sorted(set(expected) | set(pins), key=name_key):
        if name not in pins:
            counts["removed"] += 1
            lines.append(f"removed pin {name}: {expected[name]['direction']} {expected[name]['use']}, "
                         f"{shapes_text(expected[name])}")
        elif name not in expected:
            counts["added"] += 1
            lines.append(f"added   pin {name}: {pins[name]['direction']} {pins[name]['use']}, {shapes_text(pins[name])}")
        else:
            fault = pin_faults(name, expected[name], pins[name])
            if fault:
                counts[fault[0]] += 1
                lines.append(fault[1])
    for line in outline_faults + lines:
        print(line)
    source = f"{reference['path']} (the table of {table_source(reference)})"
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    if not outline_faults and not lines:
        print(f"check-pins {label}: PASS, outline and {len(pins)} pins ({shapes} shapes) of {view} "
              f"equal {source}")
        return True
    outline = "outline differs" if outline_faults else "outline equal"
    print(f"check-pins {label}: FAIL, {view} against {source}: {outline}; "
          f"of {len(expected)} pins {counts['moved']} moved, {counts['changed']} changed, "
          f"{counts['added']} added, {counts['removed']} removed")
    return False


def check_table(reference, path):
    table = read_table(path)
    view = table_source(table)
    faults = []
    if table["macro"] != reference["macro"]:
        faults.append(f"changed outline: MACRO {reference['macro']} -> {table['macro']}")
    for part, word in (("size", "SIZE"), ("origin", "ORIGIN")):
        if table[part] != reference[part]:
            old = " BY ".join(map(show, reference[part])) if part == "size" else " ".join(map(show, reference[part]))
            new = " BY ".join(map(show, table[part])) if part == "size" else " ".join(map(show, table[part]))
            faults.append(f"changed outline: {word} {old} -> {new}")
    return compare("LEF", view, reference, faults, table["pins"])


def check_def(reference, path):
    design = read_def(path)
    faults = []
    ox, oy = reference["origin"]
    width, height = reference["size"]
    # The abstract's coordinates are the DEF's when its origin puts the
    # macro's lower left corner at the die's
    expected = (-ox, -oy, -ox + width, -oy + height)
    if design["die"] != expected or not design["die_is_rectangle"]:
        shape = "" if design["die_is_rectangle"] else "polygon with bounding box "
        faults.append(f"changed outline: DIEAREA {shape}({' '.join(map(show, design['die']))}) "
                      f"where SIZE and ORIGIN give ({' '.join(map(show, expected))})")
    return compare("DEF", f"{path} (PINS, {show(design['units'])} units per um)", reference, faults, design["pins"])


def main():
    parser = argparse.ArgumentParser(description="Outline and pin shapes against a release's pin table")
    parser.add_argument("reference", help="table of the released abstract")
    parser.add_argument("--table", help="table of the build's abstract")
    parser.add_argument("--def", dest="def_path", help="the build's final DEF")
    arguments = parser.parse_args()
    if not arguments.table and not arguments.def_path:
        parser.error("give --table, --def or both")
    try:
        reference = read_table(arguments.reference)
        reference["path"] = arguments.reference
    except Unreadable as error:
        print(f"check-pins: FAIL, cannot read the reference {error}")
        sys.exit(2)
    equal = True
    for label, path, check in (("LEF", arguments.table, check_table), ("DEF", arguments.def_path, check_def)):
        if not path:
            continue
        try:
            equal = check(reference, path) and equal
        except Unreadable as error:
            print(f"check-pins {label}: FAIL, cannot read {error}")
            sys.exit(2)
    if not equal:
        sys.exit(1)


if __name__ == "__main__":
    main()
