#!/usr/bin/env python3
# ============================================================================
# pin_cases.py
# Bad copies of a build's abstract and DEF for the pin check's test
# ============================================================================

# Usage: pin_cases.py CASE REFERENCE TECH_LEF SOURCE TARGET [PLAN]
#
# Writes TARGET, a copy of SOURCE (the build's abstract LEF, or its final
# DEF for the def- cases) with one fault, and prints the line that the
# comparison with REFERENCE must print, after 'expected: '. The pins come
# from the reference table, so that each case changes a pin that the
# release has:
#
#   unchanged     the copy as it is; the comparison must pass
#   moved         the first signal pin one track of its layer along the edge
#   removed       the middle signal pin of the table left out
#   layer         the second signal pin on the other layer of its direction
#   outline       the height one Metal3 track more
#   missing       no file at all
#   truncated     the abstract cut off inside a pin
#   def-moved     the first signal pin's placement in the DEF one track along
#
# The plan- cases break one rule of the layout's pin plan (PLAN) each, and
# print the lines that the check against the plan alone must print. Their
# north pin is the middle bus bit of the north edge in name order that is
# no clock:
#
#   plan-edge      the north pin moved to the south edge
#   plan-def-edge  the same in the DEF
#   plan-order     the north pin and the next bit of its bus swap places
#   plan-layer     the north pin on Metal3
#   plan-alternate the northmost west pin on its neighbour's layer
#   plan-height    the middle east pin one track of its layer north
#   plan-clock     the first clock ten tracks of its layer west
#   plan-place     bit 0 of the north pin's bus 100 um west of the first clock
#   plan-outline   the height one Metal3 track more
#   plan-removed   the north pin left out
#   plan-supply    the second supply pin on Metal5
#
# Generated copies stay in the build folder; none is committed.

import os
import re
import shutil
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pin_table import read_table, show  # noqa: E402

case, reference_path, tech_path, source, target = sys.argv[1:6]
plan_path = sys.argv[6] if len(sys.argv) > 6 else None
reference = read_table(reference_path)


def tech_layers(path):
    """Direction and pitch of each routing layer of the tech LEF"""
    layers = {}
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        # A layer's own block starts 'LAYER name' without ';'; the layers
        # of a VIA's shapes end with one
        if name is None and line.split()[:1] == ["LAYER"] and len(line.split()) == 2:
            name = words[1]
            layers[name] = {}
        elif name and words == ["END", name]:
            name = None
        elif name and words[:1] == ["DIRECTION"]:
            layers[name]["direction"] = words[1]
        elif name and words[:1] == ["PITCH"]:
            layers[name]["pitch"] = [Decimal(word) for word in words[1:]]
    return layers


layers = tech_layers(tech_path)


def track(layer):
    """One track of a layer as a step (dx, dy) along its own direction's
    crossing: a vertical layer's tracks stand one pitch apart in x"""
    info = layers[layer]
    pitch = info["pitch"]
    if info["direction"] == "VERTICAL":
        return (pitch[0], Decimal(0))
    return (Decimal(0), pitch[-1])


# The table's order, which is name order
signal_pins = [name for name, pin in reference["pins"].items()
               if pin["use"] == "SIGNAL" and len(pin["shapes"]) == 1]
if len(signal_pins) < 3:
    sys.exit(f"pin cases: fewer than three signal pins of one shape in {reference_path}")
first, second, middle = signal_pins[0], signal_pins[1], signal_pins[len(signal_pins) // 2]


def pin_block(text, name):
    match = re.search(rf"^[ \t]*PIN {re.escape(name)}[ \t]*\n.*?^[ \t]*END {re.escape(name)}[ \t]*\n", text, re.M | re.S)
    if not match:
        sys.exit(f"pin cases: no pin {name} in {source}")
    return match


def replace_block(text, name, edit):
    match = pin_block(text, name)
    changed = edit(match.group(0))
    assert changed != match.group(0), f"case {case} changed nothing in pin {name}"
    return text[:match.start()] + changed + text[match.end():]


def shifted_rect(block, dx, dy):
    """A pin's block with its first RECT moved by (dx, dy)"""
    def shift(match):
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2).split())
        values = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        return match.group(1) + " ".join(show(value) for value in values) + match.group(3)

    return re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)(\s*;)", shift, block, count=1)


def moved_rect(block):
    layer = re.search(r"LAYER (\S+) ;", block).group(1)
    dx, dy = track(layer)
    return shifted_rect(block, dx, dy), layer, dx, dy


def write_def_shifted(name, dx, dy):
    """TARGET as the DEF SOURCE with the placement of one pin moved by
    (dx, dy) um"""
    units = None
    state = "head"
    done = False
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:1] == ["PINS"]:
                state = "pins"
            elif words[:2] == ["END", "PINS"]:
                state = "done"
            elif state == "pins" and words[:2] == ["-", name]:
                state = "pin"
            elif state == "pin" and words[:2] == ["+", "FIXED"] or state == "pin" and words[:2] == ["+", "PLACED"]:
                x, y = Decimal(words[3]) + dx * units, Decimal(words[4]) + dy * units
                line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {show(x)} {show(y)} )", line, count=1)
                state = "pins"
                done = True
            out.write(line)
    if not done:
        sys.exit(f"pin cases: no placement of pin {name} in {source}")


COUNT = len(reference["pins"])


def summary(outline, moved=0, changed=0, added=0, removed=0):
    """The verdict's counts, which hold the one fault and no other"""
    print(f"expected: outline {outline}; of {COUNT} pins {moved} moved, {changed} changed, "
          f"{added} added, {removed} removed")


OTHER_LAYER = {"Metal2": "Metal4", "Metal4": "Metal2", "Metal3": "Metal5", "Metal5": "Metal3"}

if case.startswith("plan-"):
    if plan_path is None:
        sys.exit(f"pin cases: case {case} needs a pin plan")
    from check_pins import read_plan, shape_edges  # noqa: E402

    plan = read_plan(plan_path)
    width, height = reference["size"]

    def edge_pins(edge):
        """Signal pins of one shape on an edge, in name order"""
        return [name for name in signal_pins if shape_edges(reference["pins"][name]["shapes"][0], width, height) == [edge]]

    def centre_x(name):
        layer, x1, y1, x2, y2 = reference["pins"][name]["shapes"][0]
        return (x1 + x2) / 2

    if not plan["clocks"]:
        sys.exit(f"pin cases: {plan_path} has no clocks row")
    clocks = plan["clocks"][2]
    north_bits = [name for name in edge_pins("north") if "[" in name and name not in clocks]
    if not north_bits:
        sys.exit(f"pin cases: no bus bit on the north edge in {reference_path}")
    north = north_bits[len(north_bits) // 2]
    NAMES = len(plan["names"]["pins"])

    def plan_summary(outline="holds", edge=0, layer=0, order=0, place=0, height=0, missing=0, extra=0, changed=0):
        print(f"expected: outline {outline}; of {NAMES} pins {edge} off their edge, {layer} on another layer, "
              f"{order} out of bit order, {place} out of place, {height} off their height, {missing} missing, "
              f"{extra} extra, {changed} changed")

    def port_layer(block, layer):
        return re.sub(r"(PORT\s+LAYER )\S+( ;)", rf"\g<1>{layer}\g<2>", block, count=1)

    if case == "plan-def-edge":
        write_def_shifted(north, Decimal(0), -reference["pins"][north]["shapes"][0][2])
        print(f"expected: edge    pin {north}: on the south edge, planned north")
        plan_summary(edge=1)
        sys.exit(0)

    text = open(source).read()
    if case == "plan-edge":
        dy = -reference["pins"][north]["shapes"][0][2]
        text = replace_block(text, north, lambda block: shifted_rect(block, Decimal(0), dy))
        print(f"expected: edge    pin {north}: on the south edge, planned north")
        plan_summary(edge=1)
    elif case == "plan-order":
        base, index = re.match(r"^(.*)\[(\d+)\]$", north).groups()
        other = f"{base}[{int(index) + 1}]"
        if other not in reference["pins"]:
            other, north = north, f"{base}[{int(index) - 1}]"
        lower, upper = north, other
        places = {}
        for name in (lower, upper):
            places[name] = re.search(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;",
                                     pin_block(text, name).group(0)).group(1)
        for name, partner in ((lower, upper), (upper, lower)):
            text = replace_block(text, name, lambda block: re.sub(
                r"(RECT\s+)[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+(\s*;)",
                lambda match: match.group(1) + places[partner] + match.group(2), block, count=1))
        print(f"expected: order   pin {upper}: at x ")
        print(f"expected: not east of {lower} at ")
        plan_summary(order=1)
    elif case == "plan-layer":
        text = replace_block(text, north, lambda block: port_layer(block, "Metal3"))
        print(f"expected: layer   pin {north}: on Metal3, the north edge takes ")
        plan_summary(layer=1)
    elif case == "plan-alternate":
        west = max(edge_pins("west"), key=lambda name: reference["pins"][name]["shapes"][0][2])
        layer = reference["pins"][west]["shapes"][0][0]
        other = OTHER_LAYER[layer]
        text = replace_block(text, west, lambda block: port_layer(block, other))
        print(f"expected: layer   pin {west}: on {other} as its neighbour ")
        plan_summary(layer=1)
    elif case == "plan-height":
        east_pins = sorted(edge_pins("east"), key=lambda name: reference["pins"][name]["shapes"][0][2])
        east = east_pins[len(east_pins) // 2]
        dx, dy = track(reference["pins"][east]["shapes"][0][0])
        text = replace_block(text, east, lambda block: shifted_rect(block, dx, dy))
        print(f"expected: height  pin {east}: at y ")
        plan_summary(height=1)
    elif case == "plan-clock":
        clock = clocks[0]
        dx, dy = track(reference["pins"][clock]["shapes"][0][0])
        text = replace_block(text, clock, lambda block: shifted_rect(block, -10 * dx, -10 * dy))
        print(f"expected: place   pin {clock}: at x ")
        plan_summary(place=1)
    elif case == "plan-place":
        base = re.match(r"^(.*)\[\d+\]$", north).group(1)
        first = f"{base}[0]"
        dx = centre_x(clocks[0]) - 100 - centre_x(first)
        text = replace_block(text, first, lambda block: shifted_rect(block, dx, Decimal(0)))
        print(f"expected: place   pin {first}: at x ")
        print("expected: not east of the clocks")
        plan_summary(place=1)
    elif case == "plan-outline":
        match = re.search(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;)", text, re.M)
        grown = Decimal(match.group(4)) + track("Metal3")[1]
        text = text[:match.start()] + match.expand(rf"\g<1>\g<2>\g<3>{show(grown)}\g<5>") + text[match.end():]
        print(f"expected: outline: SIZE {show(Decimal(match.group(2)))} BY {show(grown)}, planned ")
        plan_summary(outline="differs")
    elif case == "plan-removed":
        match = pin_block(text, north)
        text = text[:match.start()] + text[match.end():]
        print(f"expected: missing pin {north}: in ")
        plan_summary(missing=1)
    elif case == "plan-supply":
        supply = plan["supply"][1][-1]
        text = replace_block(text, supply, lambda block: port_layer(block, "Metal5"))
        print(f"expected: layer   pin {supply}: on Metal5, supply pins are on {plan['supply'][0]}")
        plan_summary(layer=1)
    else:
        sys.exit(f"pin cases: no case named {case}")
    with open(target, "w") as out:
        out.write(text)
    sys.exit(0)

if case == "missing":
    if os.path.exists(target):
        os.remove(target)
    print("expected: cannot read")
    sys.exit(0)

if case == "def-moved":
    shape = reference["pins"][first]["shapes"][0]
    dx, dy = track(shape[0])
    write_def_shifted(first, dx, dy)
    print(f"expected: moved   pin {first}: {shape[0]} (")
    print(f"expected: by ({show(dx)} {show(dy)})")
    summary("equal", moved=1)
    sys.exit(0)

text = open(source).read()

if case == "unchanged":
    shutil.copyfile(source, target)
    print("expected: check-pins LEF: PASS")
elif case == "moved":
    state = {}

    def edit(block):
        changed, layer, dx, dy = moved_rect(block)
        state.update(layer=layer, dx=dx, dy=dy)
        return changed

    text = replace_block(text, first, edit)
    print(f"expected: moved   pin {first}: {state['layer']} (")
    print(f"expected: by ({show(state['dx'])} {show(state['dy'])})")
    summary("equal", moved=1)
elif case == "removed":
    match = pin_block(text, middle)
    text = text[:match.start()] + text[match.end():]
    print(f"expected: removed pin {middle}:")
    summary("equal", removed=1)
elif case == "layer":
    layer = reference["pins"][second]["shapes"][0][0]
    other = OTHER_LAYER[layer]
    # The layer statement of the PORT, not of the antenna figures before it
    text = replace_block(text, second, lambda block: re.sub(
        rf"(PORT\s+LAYER ){layer}( ;)", rf"\g<1>{other}\g<2>", block, count=1))
    print(f"expected: changed pin {second}: layer {layer} -> {other}")
    summary("equal", changed=1)
elif case == "outline":
    match = re.search(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;)", text, re.M)
    height = Decimal(match.group(4)) + track("Metal3")[1]
    text = text[:match.start()] + match.expand(rf"\g<1>\g<2>\g<3>{show(height)}\g<5>") + text[match.end():]
    print(f"expected: changed outline: SIZE {show(Decimal(match.group(2)))} BY {show(Decimal(match.group(4)))} "
          f"-> {show(Decimal(match.group(2)))} BY {show(height)}")
    summary("differs")
elif case == "truncated":
    match = pin_block(text, middle)
    text = text[:match.start() + len(match.group(0)) // 2]
    print("expected: ends inside a statement or block")
else:
    sys.exit(f"pin cases: no case named {case}")

if case != "unchanged":
    with open(target, "w") as out:
        out.write(text)
