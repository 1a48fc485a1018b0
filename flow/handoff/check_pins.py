#!/usr/bin/env python3
# ============================================================================
# check_pins.py
# Outline and pin shapes of a build against its references
# ============================================================================

# Usage: check_pins.py [REFERENCE] [--table TABLE] [--def DEF] [--plan PLAN]
#
# REFERENCE is a table that pin_table.py wrote from a released abstract,
# or that tests/cases/pins/def_pin_table.py wrote from a layout's final DEF.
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
#
# --plan holds each view to a layout's pin plan as well (read_plan below
# gives its rows): the outline, the names, directions and uses of another
# table, and each signal pin's edge, layer and place along the edge. A pin
# that breaks a rule gets a line naming the rule:
#
#   edge    pin NAME: on another edge than its interface's, or on none
#   layer   pin NAME: not on a layer of its edge, or on its neighbour's
#   order   pin NAME: a bus bit not past the bit below it along the edge
#   place   pin NAME: a clock off the middle, or a pin not past the clocks
#   height  pin NAME: not at the height of its partner on the other edge
#   missing pin NAME, extra pin NAME, changed pin NAME: against the names

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pin_table import Unreadable, name_key, number, read_def, read_table, show  # noqa: E402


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


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

EDGES = ("north", "south", "west", "east")

# Axis along each edge, and the way that positions grow along it
ALONG = {"north": ("x", "east"), "south": ("x", "east"), "west": ("y", "north"), "east": ("y", "north")}


def read_plan(path):
    """A layout's pin plan. Rows, words apart, '#' to the line's end:

    outline   WIDTH HEIGHT                die from 0 0, um
    names     TABLE                       pin names, directions and uses
    edge      EDGE LAYER LAYER PATTERN..  signal pins of the edge, its layers
    supply    LAYER NAME..                supply pins and their layer
    clocks    EDGE TOLERANCE CLOCK..      first clock at the edge's middle
                                          within TOLERANCE um, every other
                                          pin of the edge past the clocks
    alternate EDGE..                      neighbours on the other layer
    heights   PREFIX PREFIX               pins of the second prefix at the
                                          place of those of the first
    """
    plan = {"path": path, "outline": None, "names": None, "edges": [], "supply": None,
            "clocks": None, "alternate": [], "heights": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number_, line in enumerate(lines, 1):
        where = f"{path} line {number_}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "outline" and len(values) == 2:
            plan["outline"] = tuple(number(value, where) for value in values)
        elif key == "names" and len(values) == 1:
            plan["names"] = read_table(values[0])
            plan["names"]["path"] = values[0]
        elif key == "edge" and len(values) >= 4 and values[0] in EDGES:
            plan["edges"].append((values[0], values[1:3], values[3:]))
        elif key == "supply" and len(values) >= 2:
            plan["supply"] = (values[0], values[1:])
        elif key == "clocks" and len(values) >= 3 and values[0] in EDGES:
            plan["clocks"] = (values[0], number(values[1], where), values[2:])
        elif key == "alternate" and values and all(value in EDGES for value in values):
            plan["alternate"] = values
        elif key == "heights" and len(values) == 2:
            plan["heights"].append(tuple(values))
        else:
            raise Unreadable(f"{where}: '{line.strip()}' is no row of a pin plan")
    for part in ("outline", "names", "supply"):
        if plan[part] is None:
            raise Unreadable(f"{path}: no {part} row")
    if not plan["edges"]:
        raise Unreadable(f"{path}: no edge row")
    return plan


def planned_edge(plan, name):
    for edge, layers, patterns in plan["edges"]:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layers
    return None, None


def shape_edges(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    edges = []
    if y2 == height:
        edges.append("north")
    if y1 == 0:
        edges.append("south")
    if x1 == 0:
        edges.append("west")
    if x2 == width:
        edges.append("east")
    return edges


def position(edge, shape):
    """Centre of a pin shape along its edge"""
    layer, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if ALONG[edge][0] == "x" else (y1 + y2) / 2


def check_plan(label, view, plan, size, origin, pins, rectangle=True):
    """Prints the faults of one view against the plan and its verdict; True
    when the view holds to it. Edges are those of the planned outline, so a
    wrong outline is one fault and not one per pin."""
    width, height = plan["outline"]
    names = plan["names"]["pins"]
    supply_layer, supply_names = plan["supply"]
    outline_faults = []
    faults = []

    def fault(kind, name, text):
        faults.append((kind, f"{kind:<7} pin {name}: {text}"))

    if not rectangle:
        outline_faults.append("outline: the DIEAREA is a polygon, planned a rectangle")
    if size != (width, height):
        outline_faults.append(f"outline: SIZE {' BY '.join(map(show, size))}, planned {show(width)} BY {show(height)}")
    if origin != (0, 0):
        outline_faults.append(f"outline: ORIGIN {' '.join(map(show, origin))}, planned 0 0")

    # Names, directions and uses
    for name in sorted(set(names) | set(pins), key=name_key):
        if name not in pins:
            fault("missing", name, f"in {plan['names']['path']}, not in the view")
        elif name not in names:
            fault("extra", name, f"not in {plan['names']['path']}")
        else:
            for field in ("direction", "use"):
                if names[name][field] != pins[name][field]:
                    fault("changed", name, f"{field} {pins[name][field]}, {names[name][field]} in the names")

    # Edge and layer of each signal pin
    placed = {edge: [] for edge in EDGES}
    for name in sorted(pins, key=name_key):
        shapes = pins[name]["shapes"]
        if name in supply_names:
            layers = sorted({shape[0] for shape in shapes} - {supply_layer})
            if not shapes or layers:
                fault("layer", name, f"on {', '.join(layers) or 'no layer'}, supply pins are on {supply_layer}")
            continue
        if name not in names:
            continue
        edge, layers = planned_edge(plan, name)
        if edge is None:
            fault("edge", name, "belongs to no edge of the plan")
            continue
        if len(shapes) != 1:
            fault("changed", name, f"{len(shapes)} shapes, a signal pin has one")
            continue
        shape = shapes[0]
        edges = shape_edges(shape, width, height)
        if edges != [edge]:
            where = "on no edge" if not edges else f"on the {' and '.join(edges)} edge{'s' if len(edges) > 1 else ''}"
            fault("edge", name, f"{where}, planned {edge}")
            continue
        if shape[0] not in layers:
            fault("layer", name, f"on {shape[0]}, the {edge} edge takes {' and '.join(layers)}")
            continue
        placed[edge].append((position(edge, shape), name, shape[0]))

    # Bit order along each edge
    for edge, entries in placed.items():
        axis, way = ALONG[edge]
        buses = {}
        for place, name, layer in entries:
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), place, name))
        for bits in buses.values():
            bits.sort()
            for (_, before, lower), (_, place, name) in zip(bits, bits[1:]):
                if place <= before:
                    fault("order", name, f"at {axis} {show(place)}, not {way} of {lower} at {show(before)}")

    # Layers of neighbours
    for edge in plan["alternate"]:
        entries = sorted(placed[edge])
        for (_, below, layer_below), (place, name, layer) in zip(entries, entries[1:]):
            if layer == layer_below:
                fault("layer", name, f"on {layer} as its neighbour {below}, the {edge} edge alternates its layers")

    # Clock entry
    if plan["clocks"]:
        edge, tolerance, clocks = plan["clocks"]
        axis, way = ALONG[edge]
        middle = (width if axis == "x" else height) / 2
        places = {name: place for place, name, _ in placed[edge]}
        present = [clock for clock in clocks if clock in places]
        if clocks[0] in places and abs(places[clocks[0]] - middle) > tolerance:
            fault("place", clocks[0], f"at {axis} {show(places[clocks[0]])}, the middle of the {edge} edge is "
                  f"{show(middle)}")
        if present:
            last = max(present, key=lambda clock: places[clock])
            for place, name, _ in sorted(placed[edge]):
                if name not in clocks and place <= places[last]:
                    fault("place", name, f"at {axis} {show(place)}, not {way} of the clocks ({last} at "
                          f"{show(places[last])})")

    # Partners on the opposite edges
    for first, second in plan["heights"]:
        places = {name: (edge, place) for edge, entries in placed.items() for place, name, _ in entries}
        for name in sorted(places, key=name_key):
            partner = first + name[len(second):]
            if not name.startswith(second) or partner not in places:
                continue
            if places[name][1] != places[partner][1]:
                axis = ALONG[places[name][0]][0]
                fault("height", name, f"at {axis} {show(places[name][1])}, {partner} at {show(places[partner][1])}")

    faults.sort(key=lambda item: name_key(item[1].split(" pin ", 1)[1].split(":", 1)[0]))
    for line in outline_faults + [line for _, line in faults]:
        print(line)
    counts = Counter(kind for kind, _ in faults)
    if not outline_faults and not faults:
        print(f"check-pins {label} plan: PASS, outline {show(width)} x {show(height)} um and {len(names)} pins of "
              f"{view} on the edges, layers and places of {plan['path']}")
        return True
    outline = "outline differs" if outline_faults else "outline holds"
    print(f"check-pins {label} plan: FAIL, {view} against {plan['path']}: {outline}; of {len(names)} pins "
          f"{counts['edge']} off their edge, {counts['layer']} on another layer, {counts['order']} out of bit order, "
          f"{counts['place']} out of place, {counts['height']} off their height, {counts['missing']} missing, "
          f"{counts['extra']} extra, {counts['changed']} changed")
    return False


def plan_table(plan, path):
    table = read_table(path)
    return check_plan("LEF", table_source(table), plan, table["size"], table["origin"], table["pins"])


def plan_def(plan, path):
    design = read_def(path)
    x1, y1, x2, y2 = design["die"]
    return check_plan("DEF", f"{path} (PINS, {show(design['units'])} units per um)", plan, (x2 - x1, y2 - y1),
                      (-x1, -y1), design["pins"], design["die_is_rectangle"])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Outline and pin shapes against a pin table and plan")
    parser.add_argument("reference", nargs="?", help="pin table of the released abstract or recorded DEF")
    parser.add_argument("--table", help="table of the build's abstract")
    parser.add_argument("--def", dest="def_path", help="the build's final DEF")
    parser.add_argument("--plan", help="pin plan of the layout")
    arguments = parser.parse_args()
    if not arguments.table and not arguments.def_path:
        parser.error("give --table, --def or both")
    if not arguments.reference and not arguments.plan:
        parser.error("give a reference, --plan or both")
    reference = plan = None
    try:
        if arguments.reference:
            reference = read_table(arguments.reference)
            reference["path"] = arguments.reference
    except Unreadable as error:
        print(f"check-pins: FAIL, cannot read the reference {error}")
        sys.exit(2)
    try:
        if arguments.plan:
            plan = read_plan(arguments.plan)
    except Unreadable as error:
        print(f"check-pins: FAIL, cannot read the plan {error}")
        sys.exit(2)
    equal = True
    for label, path, check, hold in (("LEF", arguments.table, check_table, plan_table),
                                     ("DEF", arguments.def_path, check_def, plan_def)):
        if not path:
            continue
        try:
            if reference:
                equal = check(reference, path) and equal
            if plan:
                equal = hold(plan, path) and equal
        except Unreadable as error:
            print(f"check-pins {label}: FAIL, cannot read {error}")
            sys.exit(2)
    if not equal:
        sys.exit(1)


if __name__ == "__main__":
    main()
