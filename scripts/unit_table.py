#!/usr/bin/env python3
# ============================================================================
# unit_table.py
# Unit sizes alone and in the final netlist
# ============================================================================

"""Puts the report of each unit's own synthesis beside the unit's cells in
the final netlist (final_cells.rpt of unit_cells.py).

usage: unit_table.py UNIT_DIR UNIT..
"""

import pathlib
import re
import sys


def fail(text):
    print(f"unit_table: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_unit(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, value = line.split(None, 1)
        figures[key] = value
    for key in ("cells", "registers", "gates", "area"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def read_final(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("class"):
            continue
        match = re.fullmatch(r"(?:(unit|block|apart) (.*?)|(total))\s+(\d+)((?:\s+\d+(?:\.\d+)?)*)", line)
        if not match:
            fail(f"{path}: unparsed line {line!r}")
        kind, name, total, cells, rest = match.groups()
        rows[(kind or total, name or total)] = [int(cells)] + [float(value) if "." in value else int(value)
                                                               for value in rest.split()]
    return rows


def main():
    if len(sys.argv) < 3:
        fail("usage: unit_table.py UNIT_DIR UNIT..")
    folder = pathlib.Path(sys.argv[1])
    units = sys.argv[2:]
    final_path = folder / "final_cells.rpt"
    if not final_path.exists():
        fail(f"{final_path} is missing")
    final = read_final(final_path)

    print(f"{'unit':18s} {'cells':>8s} {'flip-flops':>10s} {'gates':>6s} {'area (um2)':>12s}   "
          f"{'final cells':>11s} {'flip-flops':>10s}")
    sums = [0, 0, 0, 0.0, 0, 0]
    for unit in units:
        path = folder / unit / "unit_size.rpt"
        if not path.exists():
            fail(f"{path} is missing")
        alone = read_unit(path)
        if ("unit", unit) not in final:
            fail(f"{final_path} has no unit {unit}")
        cells, registers = final[("unit", unit)][:2]
        row = [int(alone["cells"]), int(alone["registers"]), int(alone["gates"]), float(alone["area"]), cells, registers]
        sums = [total + value for total, value in zip(sums, row)]
        print(f"{unit:18s} {row[0]:8d} {row[1]:10d} {row[2]:6d} {row[3]:12.1f}   {row[4]:11d} {row[5]:10d}")
    print(f"{'units':18s} {sums[0]:8d} {sums[1]:10d} {sums[2]:6d} {sums[3]:12.1f}   {sums[4]:11d} {sums[5]:10d}")
    print()

    for (kind, name), values in final.items():
        if kind == "block":
            print(f"{name:44s} {values[0]:8d}")
    total = final.get(("total", "total"))
    if not total:
        fail(f"{final_path} has no total")
    if total[0] != sums[4] + sum(values[0] for (kind, name), values in final.items() if kind == "block"):
        fail("the final netlist's classes do not add up to its total")
    print(f"{'final netlist, standard cells without fill':44s} {total[0]:8d}")


if __name__ == "__main__":
    main()
