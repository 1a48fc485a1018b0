#!/usr/bin/env python3
# ============================================================================
# bench_clock.py
# Design description with another bench clock
# ============================================================================

"""Writes a copy of the design description whose first clock, the one that
sign-off's bench runs apply, has another period.

usage: bench_clock.py DESIGN.json PERIOD_NS OUTPUT.json
"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bench_clock.py DESIGN.json PERIOD_NS OUTPUT.json")
    design = json.load(open(sys.argv[1]))
    period = float(sys.argv[2])
    clock = design["clocks"][0]
    if clock["port"] != "clk":
        sys.exit(f"bench-clock: the first clock is {clock['port']}, not clk")
    clock["period_ns"] = period
    clock["target_ns"] = period
    with open(sys.argv[3], "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    print(f"bench-clock: {sys.argv[3]} runs the bench with clk at {period} ns")


if __name__ == "__main__":
    main()
