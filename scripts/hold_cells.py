#!/usr/bin/env python3
# ============================================================================
# hold_cells.py
# Hold cells of a routed build by endpoint kind
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

HOLD_NAME = re.compile(r"hold\d+$")


def fail(message):
    print(f"hold_cells: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    masters = {}
    nets = {}
    seen = set()
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
                continue
            if stripped.startswith("NETS "):
                section = "NETS"
                continue
            if stripped.startswith("END "):
                seen.add(stripped[4:])
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                text += " " + stripped
                if stripped.endswith(";"):
                    head = text.split(" + ")[0]
                    nets[head.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
                    text = ""
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            fail(f"{path}: no {needed} section")
    return masters, nets


def endpoint_kind(inst, pin, masters):
    if inst == "PIN":
        return "output port"
    master = masters[inst]
    if master.startswith("RM_"):
        return "SRAM input"
    if master.startswith("sg13g2_sdf"):
        return "register scan input" if pin in ("SCD", "SCE") else "register data input"
    return "other cell input"


def unit_of(inst, pin):
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    return inst.split(".")[0] if "." in inst else "(top)"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    print(f"\n{title}")
    print("  ".join(str(h).ljust(w) if k == 0 else str(h).rjust(w) for k, (h, w) in enumerate(zip(header, widths))))
    print("  ".join("-" * w for w in widths))
    for row in rows:
        print("  ".join(str(v).ljust(w) if k == 0 else str(v).rjust(w) for k, (v, w) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description="Hold cells by endpoint kind")
    parser.add_argument("build", type=Path, help="build folder with final.def")
    parser.add_argument("--stage", default="final", help="DEF to read")
    args = parser.parse_args()

    def_path = args.build / f"{args.stage}.def"
    if not def_path.is_file():
        fail(f"{def_path} is missing")
    masters, nets = read_def(def_path)

    pin_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    holds = [inst for inst in masters if HOLD_NAME.match(inst)]
    if not holds:
        fail(f"{def_path}: no cell named hold<N>")

    # Endpoints at the end of each chain of hold cells
    cells_at = collections.Counter()
    for hold in holds:
        stack = [hold]
        while stack:
            cell = stack.pop()
            output = pin_net.get((cell, "X"))
            if output is None:
                fail(f"{cell} drives nothing")
            for inst, pin in nets[output]:
                if inst == cell:
                    continue
                if HOLD_NAME.match(inst):
                    stack.append(inst)
                else:
                    cells_at[(inst, pin)] += 1

    by_kind = collections.defaultdict(lambda: [0, 0])
    by_unit = collections.defaultdict(lambda: [0, 0])
    for (inst, pin), count in cells_at.items():
        for key, store in ((endpoint_kind(inst, pin, masters), by_kind), (unit_of(inst, pin), by_unit)):
            store[key][0] += 1
            store[key][1] += count

    masters_used = collections.Counter(masters[h] for h in holds)
    table(f"Hold cells in {def_path.name}", ["cell", "count"],
          [[name, count] for name, count in sorted(masters_used.items())] + [["total", len(holds)]])
    table("By endpoint kind (cells count each endpoint that a chain reaches)", ["kind", "endpoints", "cells"],
          [[kind, v[0], v[1]] for kind, v in sorted(by_kind.items(), key=lambda kv: -kv[1][1])])
    table("By unit", ["unit", "endpoints", "cells"],
          [[unit, v[0], v[1]] for unit, v in sorted(by_unit.items(), key=lambda kv: -kv[1][1])[:15]])


if __name__ == "__main__":
    main()
