#!/usr/bin/env python3
# ============================================================================
# spef_corner.py
# Corner parasitics scaled from the nominal extraction
# ============================================================================

import os
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])


def scaled(value):
    return f"{float(value) * factor:.6g}"


# Only capacitance moves: the net totals on *D_NET lines and every ground
# and coupling value under *CAP. Resistance stays nominal.
nets = 0
values = 0
in_cap = False
with open(source) as lines, open(target + ".part", "w") as out:
    for line in lines:
        if line.startswith("*D_NET"):
            head, total = line.rsplit(None, 1)
            line = f"{head} {scaled(total)}\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            head, value = line.rsplit(None, 1)
            line = f"{head} {scaled(value)}\n"
            values += 1
        out.write(line)

if not nets or not values:
    sys.exit(f"spef_corner: no net or capacitance found in {source}")

os.replace(target + ".part", target)
print(f"spef_corner: {target}, {nets} nets, {values} capacitances times {factor}")
