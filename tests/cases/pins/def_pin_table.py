#!/usr/bin/env python3
# ============================================================================
# def_pin_table.py
# Pin table of a layout from its final DEF
# ============================================================================

# Usage: def_pin_table.py DEF TABLE [--note TEXT]
#
# Writes the table that flow/handoff/pin_table.py writes from an abstract,
# from the die area and PINS section of a DEF instead. A layout that has no
# released abstract records its pin places this way. The die's lower left
# corner gives the origin, as the abstract of that DEF would.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow", "handoff"))

from pin_table import Unreadable, read_def, show, table_lines  # noqa: E402

SCRIPT = "tests/cases/pins/def_pin_table.py"


def main():
    parser = argparse.ArgumentParser(description="Pin table of a layout from its final DEF")
    parser.add_argument("def_path", metavar="DEF", help="final DEF of the layout")
    parser.add_argument("table", help="table to write")
    parser.add_argument("--note", default="", help="what the DEF is (layout, build)")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_path)
    except Unreadable as error:
        print(f"def pin table: FAIL, cannot read {error}")
        sys.exit(2)
    if not design["design"]:
        print(f"def pin table: FAIL, {arguments.def_path} has no DESIGN")
        sys.exit(2)
    if not design["die_is_rectangle"]:
        print(f"def pin table: FAIL, the DIEAREA of {arguments.def_path} is no rectangle")
        sys.exit(2)

    x1, y1, x2, y2 = design["die"]
    origin = None if (x1, y1) == (0, 0) else (show(-x1), show(-y1))
    pins = {}
    for name, pin in design["pins"].items():
        shapes = [(layer, *(show(value) for value in box)) for layer, *box in pin["shapes"]]
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": shapes}
    block = {"macro": design["design"], "size": (show(x2 - x1), show(y2 - y1)), "origin": origin, "pins": pins}

    lines = table_lines(block, arguments.def_path, arguments.note, script=SCRIPT,
                        coordinates="the DEF's database units over its UNITS DISTANCE MICRONS")
    with open(arguments.table + ".part", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(arguments.table + ".part", arguments.table)
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    print(f"def pin table: {arguments.table}, design {block['macro']} {block['size'][0]} x {block['size'][1]} um, "
          f"{len(pins)} pins, {shapes} shapes, from {arguments.def_path}")


if __name__ == "__main__":
    main()
