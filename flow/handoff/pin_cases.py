#!/usr/bin/env python3
# ============================================================================
# pin_cases.py
# Bad copies of a build's abstract and DEF for the pin check's test
# ============================================================================

# Usage: pin_cases.py CASE REFERENCE TECH_LEF SOURCE TARGET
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
# Generated copies stay in the build folder; none is committed.

import os
import re
import shutil
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pin_table import read_table, show  # noqa: E402

case, reference_path, tech_path, source, target = sys.argv[1:6]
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


def moved_rect(block):
    layer = re.search(r"LAYER (\S+) ;", block).group(1)
    dx, dy = track(layer)

    def shift(match):
        x1, y1, x2, y2 = (Decimal(value) for value in match.group(2).split())
        values = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        return match.group(1) + " ".join(show(value) for value in values) + match.group(3)

    return re.sub(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)(\s*;)", shift, block, count=1), layer, dx, dy


COUNT = len(reference["pins"])


def summary(outline, moved=0, changed=0, added=0, removed=0):
    """The verdict's counts, which hold the one fault and no other"""
    print(f"expected: outline {outline}; of {COUNT} pins {moved} moved, {changed} changed, "
          f"{added} added, {removed} removed")


OTHER_LAYER = {"Metal2": "Metal4", "Metal4": "Metal2", "Metal3": "Metal5", "Metal5": "Metal3"}

if case == "missing":
    if os.path.exists(target):
        os.remove(target)
    print("expected: cannot read")
    sys.exit(0)

if case == "def-moved":
    shape = reference["pins"][first]["shapes"][0]
    dx, dy = track(shape[0])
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
            elif state == "pins" and words[:2] == ["-", first]:
                state = "pin"
            elif state == "pin" and words[:2] == ["+", "FIXED"] or state == "pin" and words[:2] == ["+", "PLACED"]:
                x, y = Decimal(words[3]) + dx * units, Decimal(words[4]) + dy * units
                line = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", f"( {show(x)} {show(y)} )", line, count=1)
                state = "pins"
                done = True
            out.write(line)
    if not done:
        sys.exit(f"pin cases: no placement of pin {first} in {source}")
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
