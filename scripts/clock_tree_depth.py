#!/usr/bin/env python3
# ============================================================================
# clock_tree_depth.py
# Clock tree depth per register, by unit and gate
# ============================================================================

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

# Cells that pass the clock on, by master prefix: input pin, output pin
PASS_CELLS = {
    "sg13g2_buf_": ("A", "X"),
    "sg13g2_inv_": ("A", "Y"),
    "sg13g2_slgcp_": ("CLK", "GCLK"),
}
GATE_PREFIX = "sg13g2_slgcp_"
FAR_GATE_UM = 150.0


def fail(message):
    print(f"clock_tree_depth: {message}", file=sys.stderr)
    sys.exit(1)


def pass_pins(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    cells = {}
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
                where = re.search(r"\( (-?\d+) (-?\d+) \)", stripped)
                if where is None:
                    fail(f"{path}: component {fields[1]} has no location")
                cells[fields[1]] = (fields[2], int(where.group(1)), int(where.group(2)))
            elif section == "NETS":
                text += " " + stripped
                if stripped.endswith(";"):
                    head = text.split(" + ")[0]
                    name = head.split()[1]
                    nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
                    text = ""
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            fail(f"{path}: no {needed} section")
    return cells, nets


# ----------------------------------------------------------------------------
# Tree tracing
# ----------------------------------------------------------------------------

def trace(cells, nets, clock):
    pin_net = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    roots = [name for name, pins in nets.items() if ("PIN", clock) in pins]
    if len(roots) != 1:
        fail(f"clock port {clock} is on {len(roots)} nets, not one")

    sinks = []
    visited = set()
    stack = [(roots[0], ())]
    while stack:
        net, path = stack.pop()
        if net in visited:
            fail(f"net {net} is reached twice, so the tree has a loop")
        visited.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = cells[inst][0]
            pins = pass_pins(master)
            if pins and pin == pins[1]:
                continue
            if pins and pin == pins[0]:
                output = pin_net.get((inst, pins[1]))
                if output is None:
                    fail(f"{inst} ({master}) drives nothing")
                stack.append((output, path + (inst,)))
            else:
                sinks.append((inst, pin, master, path))
    if not sinks:
        fail(f"clock {clock} reaches no register")
    return sinks


def unit_of(inst):
    return inst.split(".")[0] if "." in inst else "(top)"


# ----------------------------------------------------------------------------
# Build summary from the tree log
# ----------------------------------------------------------------------------

def builder_summary(log_path, clock):
    if not log_path.is_file():
        fail(f"{log_path} is missing")
    text = log_path.read_text()
    start = text.find(f'Clock net "{clock}" has')
    if start < 0:
        fail(f"{log_path}: no tree summary for {clock}")
    block = text[start:]
    following = re.search(r'Clock net "(?!' + re.escape(clock) + r'")[^"]+" has', block)
    if following:
        block = block[: following.start()]
    patterns = {
        "sinks": r"Sinks (\d+)",
        "buffers": r"Created (\d+) clock buffers",
        "max level": r"Max level of the clock tree: (\d+)",
        "leaf buffers": r"Leaf buffers (\d+)",
        "path depth": r"Path depth (\d+ - \d+)",
        "latency ps": r"Latency ([\d.]+ - [\d.]+) ps",
        "skew ps": r"skew ([\d.]+) ps",
        "wire um": r"wire (\d+) um",
    }
    summary = {}
    for label, pattern in patterns.items():
        match = re.search(pattern, block)
        if match is None:
            fail(f"{log_path}: no '{label}' in the summary of {clock}")
        summary[label] = match.group(1)
    return summary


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
    parser = argparse.ArgumentParser(description="Clock tree depth per register")
    parser.add_argument("build", type=Path, help="build folder with cts.def and logs/cts.log")
    parser.add_argument("--stage", default="cts", help="DEF to read (cts, final ...)")
    parser.add_argument("--clock", default="clk", help="clock port")
    args = parser.parse_args()

    def_path = args.build / f"{args.stage}.def"
    if not def_path.is_file():
        fail(f"{def_path} is missing")
    summary = builder_summary(args.build / "logs" / "cts.log", args.clock)
    cells, nets = read_def(def_path)
    sinks = trace(cells, nets, args.clock)

    # Builder summary
    table(f"Tree builder summary, {args.clock} (logs/cts.log)", ["figure", "value"],
          [[label, value] for label, value in summary.items()])

    # Depth histogram
    depth = collections.Counter(len(path) for _, _, _, path in sinks)
    table(f"Cells from port {args.clock} to each sink ({args.stage}.def)", ["depth", "sinks"],
          [[level, depth[level]] for level in sorted(depth)])

    # Depth by unit
    by_unit = collections.defaultdict(list)
    for inst, _, master, path in sinks:
        by_unit[unit_of(inst)].append(len(path))
    table("Depth by unit", ["unit", "sinks", "min", "mean", "max"],
          [[unit, len(v), min(v), f"{statistics.mean(v):.2f}", max(v)] for unit, v in sorted(by_unit.items())])

    # Depth split at the clock gates
    split = collections.defaultdict(list)
    for inst, _, master, path in sinks:
        gates = [k for k, cell in enumerate(path) if cells[cell][0].startswith(GATE_PREFIX)]
        if not gates:
            split["no gate"].append((len(path), len(path), 0, 0))
            continue
        above = gates[0]
        between = gates[-1] - gates[0] + 1
        below = len(path) - gates[-1] - 1
        split[f"{len(gates)} gate(s)"].append((len(path), above, between, below))
    rows = []
    for label, values in sorted(split.items()):
        means = [f"{statistics.mean(v[k] for v in values):.2f}" for k in range(4)]
        rows.append([label, len(values)] + means)
    table("Depth split at the clock gates (means)", ["gates on path", "sinks", "depth", "above first gate",
          "first to last gate", "below last gate"], rows)

    # Gate placement against its registers
    registers = collections.defaultdict(list)
    for inst, _, master, path in sinks:
        gates = [cell for cell in path if cells[cell][0].startswith(GATE_PREFIX)]
        if gates:
            registers[gates[-1]].append(inst)
    distances = []
    for gate, insts in registers.items():
        x = statistics.mean(cells[i][1] for i in insts)
        y = statistics.mean(cells[i][2] for i in insts)
        distances.append((abs(cells[gate][1] - x) + abs(cells[gate][2] - y)) / 1000.0)
    if distances:
        distances.sort()
        table("Gate to the centroid of its registers, um", ["figure", "value"], [
            ["gates", len(distances)],
            ["mean", f"{statistics.mean(distances):.0f}"],
            ["median", f"{distances[len(distances) // 2]:.0f}"],
            ["90th percentile", f"{distances[int(0.9 * len(distances))]:.0f}"],
            [f"over {FAR_GATE_UM:.0f} um", sum(1 for d in distances if d > FAR_GATE_UM)],
        ])


if __name__ == "__main__":
    main()
