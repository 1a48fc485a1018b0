#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Workload power by group from a sign-off power check
# ============================================================================

"""Sums the per-instance power of a sign-off run's power check into the
groups of its clocks log (clock, sequential), the SRAM macros, which it counts as sequential,
and the rest (combinational), in mW."""

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 2:
        print("usage: power_groups.py SIGNOFF_RUN_FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1]) / "power"
    groups = {}
    for line in (folder / "clocks.log").read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            groups[words[2]] = words[1]
    if not groups:
        print(f"power-groups: FAIL, no GROUP line in {folder / 'clocks.log'}", file=sys.stderr)
        return 1
    sums = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
    rows = (folder / "instances.tsv").read_text().splitlines()
    if not rows or rows[0].split("\t")[-1] != "total_w":
        print(f"power-groups: FAIL, no total_w column in {folder / 'instances.tsv'}", file=sys.stderr)
        return 1
    for row in rows[1:]:
        name, cell, *_, total = row.split("\t")
        # The clocks log puts the SRAMs with the registers
        if cell.startswith("RM_"):
            group = "macro"
        else:
            group = groups.get(name, "combinational")
        sums[group] += float(total)
    for group, watts in sums.items():
        print(f"{group:14s} {watts * 1e3:8.2f} mW")
    print(f"{'total':14s} {sum(sums.values()) * 1e3:8.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
