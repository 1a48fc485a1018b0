#!/usr/bin/env python3
# ============================================================================
# insertion.py
# Clock insertion delays of the hand-off timing models
# ============================================================================

# Usage: insertion.py LIBERTY...
#
# Prints, for each clock pin of each model, the rising-edge delay of its
# latest and earliest clock tree paths at zero transition at the pin: the
# first value of each table, whose template must start at 0.

import re
import sys


def group_end(text, start):
    """Index past the brace that closes the group opening at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unclosed group")


def groups(text, head):
    """(name, body) of each group 'head(name) {...}' at any depth"""
    for match in re.finditer(rf"\b{head}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        yield match.group(1), text[match.end():group_end(text, match.start()) - 1]


def first_value(body, kind):
    match = re.search(rf"\b{kind}\s*\(\s*(\w+)\s*\)\s*\{{\s*values\s*\(\s*\"\s*([-\d.eE+]+)", body)
    return match and (match.group(1), float(match.group(2)))


failed = False
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"insertion: FAIL, cannot read {path}: {error.strerror}")
        failed = True
        continue
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]*)", text, re.M)
    starts = {}
    for name, body in groups(text, "lu_table_template"):
        index = re.search(r"index_1\s*\(\s*\"\s*([-\d.eE+]+)", body)
        if index:
            starts[name] = float(index.group(1))

    clocks = []
    for pin, body in groups(text, "pin"):
        if not re.search(r"\bclock\s*:\s*true\s*;", body):
            continue
        figures = {}
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            if kind and kind.group(1) in ("max_clock_tree_path", "min_clock_tree_path"):
                value = first_value(timing, "cell_rise")
                if value and starts.get(value[0]) == 0:
                    figures[kind.group(1)] = value[1]
        if set(figures) != {"max_clock_tree_path", "min_clock_tree_path"}:
            print(f"insertion: FAIL, clock pin {pin} of {path} has no rising clock tree path of both kinds "
                  f"from zero transition")
            failed = True
            continue
        clocks.append(f"{pin} {figures['max_clock_tree_path']:.3f} / {figures['min_clock_tree_path']:.3f} ns")
    if not clocks:
        print(f"insertion: FAIL, no clock pin in {path}")
        failed = True
        continue
    name = library.group(1) if library else "?"
    print(f"insertion {name}: latest / earliest, rising, zero transition: {', '.join(clocks)}")

if failed or len(sys.argv) < 2:
    sys.exit(1)
