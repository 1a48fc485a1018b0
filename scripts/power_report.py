#!/usr/bin/env python3
# ============================================================================
# power_report.py
# Workload power by group, unit, clock gate and register
# ============================================================================

import argparse
import collections
import json
import math
import pathlib
import re
import sys

# The listing's classes and the netlist parser come from unit_cells.py. The
# import must not leave a bytecode folder in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from unit_cells import BLOCK_CLASSES, UNCOUNTED, UNITS, FILL, NetlistError, Parser

GROUPS = ["clock tree", "registers, free-running", "registers, gated", "registers, unclocked", "logic", "SRAMs"]
REGISTER_GROUPS = GROUPS[1:4]

# A register whose clock pin toggles at this fraction of its clock or more
# counts as free-running
FULL_RATE = 0.999

DUTY_BANDS = [0.001, 0.01, 0.1, 0.5, FULL_RATE]

# Sums must agree with each other and with sign-off's figure to this much
TOLERANCE_MW = 1e-6


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def require(path):
    if not path.is_file():
        raise ReportError(f"missing file {path}")
    return path


LIBERTY_TOKEN = re.compile(
    r'\s*(?:(/\*.*?\*/)|(\\\n)|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;?|(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))|(\}))',
    re.S)


def read_liberty(paths):
    """Pins, their direction and role, and the kind of every cell."""
    cells = {}
    for path in paths:
        text = require(path).read_text()
        stack = []
        position = 0
        while position < len(text):
            match = LIBERTY_TOKEN.match(text, position)
            if not match:
                if not text[position:].strip():
                    break
                line = text.count("\n", 0, position) + 1
                raise ReportError(f"{path} line {line}: unparsed text {text[position:position + 40].strip()!r}")
            position = match.end()
            comment, continuation, group, group_name, _, _, attribute, value, close = match.groups()
            if comment or continuation:
                continue
            if group:
                name = group_name.strip().strip('"')
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "kind": "logic", "functions": {}}
                elif group in ("ff", "latch") and len(stack) == 3:
                    cells[stack[1][1]]["kind"] = "register" if group == "ff" else "latch"
                elif group == "memory" and len(stack) == 3:
                    cells[stack[1][1]]["kind"] = "memory"
                elif group in ("pin", "bus") and len(stack) == 3:
                    cells[stack[1][1]]["pins"][name] = {"direction": None, "clock": False}
                continue
            if close:
                if not stack:
                    line = text.count("\n", 0, position) + 1
                    raise ReportError(f"{path} line {line}: unbalanced brace")
                stack.pop()
                continue
            if not attribute or len(stack) < 2 or stack[1][0] != "cell":
                continue
            cell = cells[stack[1][1]]
            value = value.strip('"')
            if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
            elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                pin = cell["pins"][stack[2][1]]
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                    pin["clock"] = True
                elif attribute == "function":
                    cell["functions"][stack[2][1]] = value.replace(" ", "")
        if stack:
            raise ReportError(f"{path}: file ends inside group {stack[-1][0]} {stack[-1][1]}")

    for name, cell in cells.items():
        inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
        if cell["kind"] == "logic" and len(inputs) == 1 and len(outputs) == 1:
            function = cell["functions"].get(outputs[0])
            if function and re.fullmatch(rf"\(*!?\(*{inputs[0]}\)*", function):
                cell["kind"] = "buffer"
    if not any(cell["kind"] == "register" for cell in cells.values()) or \
            not any(cell["kind"] == "clock gate" for cell in cells.values()):
        raise ReportError("the Liberty files hold no flip-flop or no clock gate")
    return cells


def read_listing(path):
    listing = {}
    classes = set(UNITS + BLOCK_CLASSES + UNCOUNTED)
    with open(require(path)) as source:
        header = source.readline().rstrip("\n")
        if header != "cell\ttype\tclass\thow":
            raise ReportError(f"{path} line 1: not a unit listing header: {header!r}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in classes:
                raise ReportError(f"{path} line {number}: unparsed line {line.strip()[:60]!r}")
            if fields[0] in listing:
                raise ReportError(f"{path} line {number}: cell {fields[0]} listed twice")
            listing[fields[0]] = (fields[1], fields[2])
    if not listing:
        raise ReportError(f"{path}: no cells")
    return listing


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(require(path)) as source:
        first = source.readline().rstrip("\n").split("\t")
        if first != header:
            raise ReportError(f"{path} line 1: header is not {' '.join(header)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path} line {number}: unparsed line {line.strip()[:60]!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ReportError(f"{path} line {number}: unparsed number in {line.strip()[:60]!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ReportError(f"{path} line {number}: power is not a finite number")
            if abs(total - (internal + switching + leakage)) > 1e-6 * abs(total) + 1e-15:
                raise ReportError(f"{path} line {number}: total of {fields[0]} is not the sum of its parts")
            if fields[0] in power:
                raise ReportError(f"{path} line {number}: instance {fields[0]} given twice")
            power[fields[0]] = (fields[1], total * 1e3)
    if not power:
        raise ReportError(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """Toggle density (per second) and duty of every annotated pin. The
    file ends with the loop that applies the values, which is skipped as a
    whole."""
    activity = {}
    lines = require(path).read_text().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        if not line.strip():
            continue
        match = ACTIVITY_LINE.fullmatch(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise ReportError(f"{path} line {number}: unparsed number in {line[:60]!r}")
            continue
        if line.startswith("foreach "):
            depth = 0
            for tail in range(number - 1, len(lines)):
                depth += lines[tail].count("{") - lines[tail].count("}")
                if depth == 0:
                    break
            rest = [text for text in lines[tail + 1:] if text.strip()]
            if depth != 0 or rest:
                raise ReportError(f"{path} line {number}: unparsed text after the pin values")
            break
        raise ReportError(f"{path} line {number}: unparsed line {line[:60]!r}")
    if not activity:
        raise ReportError(f"{path}: no pin activity")
    return activity


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist_path, liberty):
        try:
            self.top, ports, cells = Parser(require(netlist_path).read_text()).module()
        except NetlistError as error:
            raise ReportError(f"{netlist_path}: {error}")
        self.inputs = {name for name, (direction, width) in ports.items() if direction == "input" and not width}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, pins, line in cells:
            if master not in liberty:
                raise ReportError(f"{netlist_path} line {line}: cell {name} of type {master} not in the Liberty files")
            library = liberty[master]
            self.cells[name] = (master, pins)
            for pin, nets in pins.items():
                data = library["pins"].get(pin) or library["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                if data is None:
                    raise ReportError(f"{netlist_path} line {line}: {name} has no pin {pin} in {master}")
                for net in nets:
                    if data["direction"] == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.liberty = liberty

    def kind(self, name):
        return self.liberty[self.cells[name][0]]["kind"]

    def pin_is_clock(self, name, pin):
        return self.liberty[self.cells[name][0]]["pins"][pin]["clock"]

    def output_nets(self, name):
        master, pins = self.cells[name]
        return [net for pin, nets in pins.items()
                if self.liberty[master]["pins"][pin]["direction"] == "output" for net in nets]

    def output_pin(self, name):
        master, pins = self.cells[name]
        return next(pin for pin in pins if self.liberty[master]["pins"][pin]["direction"] == "output")

    def clock_roots(self):
        """Input ports whose nets reach a register or SRAM clock pin through
        buffers and clock gates."""
        roots = set()
        seen = set()
        pending = [nets[0] for name, (master, pins) in self.cells.items()
                   if self.kind(name) in ("register", "memory")
                   for pin, nets in pins.items() if nets and self.pin_is_clock(name, pin)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                roots.add(net)
                continue
            if net not in self.driver:
                continue
            source, _ = self.driver[net]
            kind = self.kind(source)
            master, pins = self.cells[source]
            if kind == "buffer":
                pending.extend(net for pin, nets in pins.items() if pin != self.output_pin(source) for net in nets)
            elif kind == "clock gate":
                pending.extend(net for pin, nets in pins.items() if self.pin_is_clock(source, pin) for net in nets)
        return sorted(roots)

    def trace(self, roots):
        """Walks each clock from its port. Every cell of the tree gets its
        clock, level and nearest gate above it. Registers and SRAMs get the
        same for their clock pin."""
        tree = {}
        sinks = {}
        others = []
        for root in roots:
            pending = collections.deque([(root, 1, None)])
            while pending:
                net, level, gate = pending.popleft()
                for name, pin in self.loads.get(net, []):
                    kind = self.kind(name)
                    if kind == "clock gate" and self.pin_is_clock(name, pin) or kind == "buffer":
                        if name in tree:
                            raise ReportError(f"clock cell {name} is reached twice from the clock ports")
                        tree[name] = (root, level, gate)
                        inner = name if kind == "clock gate" else gate
                        for output in self.output_nets(name):
                            pending.append((output, level + 1, inner))
                    elif kind in ("register", "memory") and self.pin_is_clock(name, pin):
                        sinks[name] = (root, pin, gate)
                    else:
                        others.append((name, pin, root))
        return tree, sinks, others


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(headers, rows, left=(0,)):
    """Aligned columns, those numbered in LEFT left-aligned and the others
    right-aligned."""
    text = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    lines = []
    for index, row in enumerate(text):
        cells = [value.ljust(widths[column]) if column in left else value.rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def title(text):
    rule = "=" * 78
    return ["", rule, text, rule, ""]


def mw(value):
    return f"{value:.3f}"


def percent(value):
    if value >= 0.1:
        return f"{100 * value:.1f}%"
    return f"{100 * value:.3f}%"


def register_group(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def band_name(duty):
    lower = 0.0
    for upper in DUTY_BANDS:
        if duty < upper:
            return f"{percent(lower)} to {percent(upper)}"
        lower = upper
    return f"{percent(lower)} and over"


def build_report(args):
    run = pathlib.Path(args.run)
    if not run.is_dir():
        raise ReportError(f"missing run folder {run}")
    summary = json.loads(require(run / "report.json").read_text())
    figures = summary.get("figures", {})
    signoff_keys = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                    "pad_power_mw", "power_mw"]
    missing = [key for key in signoff_keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise ReportError(f"{run / 'report.json'}: no figure {', '.join(missing)}")

    listing = read_listing(pathlib.Path(args.units))
    power = read_instances(run / "power" / "instances.tsv")

    # Both files must hold the same cells, of the same types
    for name, (master, total) in power.items():
        if name not in listing:
            if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
                listing[name] = (master, FILL)
                continue
            raise ReportError(f"instance {name} ({master}) is not in the unit listing {args.units}")
        if listing[name][0] != master:
            raise ReportError(f"instance {name} is a {master}, but the unit listing gives {listing[name][0]}")
    absent = [name for name in listing if name not in power]
    if absent:
        raise ReportError(f"{len(absent)} cells of the unit listing have no power row, such as {absent[0]}")

    activity = read_activity(run / "activity" / "activity.tcl")
    liberty = read_liberty([pathlib.Path(path) for path in args.liberty])
    design = Design(run / "layout" / "final.v", liberty)
    extra = [name for name in design.cells if name not in power]
    if extra:
        raise ReportError(f"{len(extra)} netlist cells have no power row, such as {extra[0]}")
    extra = [name for name in power if name not in design.cells and listing[name][1] != FILL]
    if extra:
        raise ReportError(f"{len(extra)} powered cells are not in the netlist, such as {extra[0]}")

    def density(name, pin=None):
        key = f"{name}.{pin}" if pin else name
        if key not in activity:
            raise ReportError(f"no activity for pin {key}")
        return activity[key][0]

    roots = design.clock_roots()
    if not roots:
        raise ReportError("no clock port reaches a register")
    rate = {root: density(root) for root in roots}
    for root, value in rate.items():
        if value <= 0:
            raise ReportError(f"clock {root} does not toggle on the workload")
    tree, sinks, others = design.trace(roots)

    # Group of every cell
    group = {}
    for name, (master, total) in power.items():
        kind = liberty[master]["kind"] if master in liberty else "logic"
        if kind == "clock gate" or name in tree:
            group[name] = "clock tree"
        elif kind == "memory":
            group[name] = "SRAMs"
        elif kind == "register":
            if name not in sinks:
                group[name] = "registers, unclocked"
            else:
                root, pin, gate = sinks[name]
                full = density(name, pin) >= FULL_RATE * rate[root]
                group[name] = "registers, free-running" if full else "registers, gated"
        else:
            group[name] = "logic"

    lines = [f"Generated by scripts/power_report.py (make power-report) from {args.source or run}", ""]
    lines.append(f"Run folder     {run}")
    lines.append(f"Unit listing   {args.units}")
    lines.append(f"Design         {design.top}, {len(design.cells)} cells in the netlist, {len(power)} power rows")
    for root in roots:
        lines.append(f"Clock          {root}: {rate[root]:.6g} toggles/s, {rate[root] / 2e6:.3f} MHz")
    lines.append("")
    lines.append("Power is in mW, from the sign-off run's per-instance power. The clock tree is the clock")
    lines.append("gates and the buffers and inverters between the clock ports and the register and SRAM")
    lines.append("clock pins. A register is free-running when its clock pin toggles at "
                 f"{percent(FULL_RATE)} or more")
    lines.append("of its clock's rate, and unclocked when no clock port reaches it (spares). Logic is every")
    lines.append("other cell. A duty is a toggle density over that of the clock port. Data activity is Q")
    lines.append("toggles per clock cycle.")

    # Totals by group
    by_group = collections.Counter()
    count_group = collections.Counter()
    for name, (master, total) in power.items():
        by_group[group[name]] += total
        count_group[group[name]] += 1
    instance_sum = math.fsum(total for master, total in power.values())
    group_sum = math.fsum(by_group.values())
    if abs(group_sum - instance_sum) > TOLERANCE_MW:
        raise ReportError(f"groups add up to {group_sum:.6f} mW, the instances to {instance_sum:.6f} mW")
    if abs(instance_sum - figures["power_mw"]) > TOLERANCE_MW:
        raise ReportError(f"the instances add up to {instance_sum:.6f} mW, but sign-off gives "
                          f"{figures['power_mw']:.6f} mW")

    signoff_group = {
        "clock tree": figures["clock_power_mw"],
        "registers": figures["sequential_power_mw"],
        "logic": figures["combinational_power_mw"] + figures["pad_power_mw"],
        "SRAMs": figures["macro_power_mw"],
    }
    lines += title("1  Total and groups")
    lines.append("The sign-off column gives the run's own clock, sequential, combinational and pad, and")
    lines.append("macro figures for comparison.")
    lines.append("")
    rows = []
    registers = sum(by_group[name] for name in REGISTER_GROUPS)
    for name in GROUPS:
        if name == "registers, free-running":
            rows.append(["registers", sum(count_group[name] for name in REGISTER_GROUPS), mw(registers),
                         percent(registers / instance_sum), mw(signoff_group["registers"])])
        share = percent(by_group[name] / instance_sum)
        shown = "  " + name.split(", ")[1] if name in REGISTER_GROUPS else name
        rows.append([shown, count_group[name], mw(by_group[name]), share,
                     mw(signoff_group[name]) if name in signoff_group else ""])
    rows.append(["total", len(power), mw(instance_sum), percent(1.0), mw(figures["power_mw"])])
    lines += table(["group", "cells", "mW", "share", "sign-off"], rows)
    always = [name for name in power if group[name] == "registers, free-running" and sinks[name][2]]
    lines.append("")
    lines.append(f"Of the free-running registers, {len(always)} ({mw(math.fsum(power[name][1] for name in always))} mW) "
                 "sit behind a clock gate that is")
    lines.append(f"enabled for {percent(FULL_RATE)} of the cycles or more.")

    # Units
    classes = UNITS + BLOCK_CLASSES + UNCOUNTED
    by_unit = collections.defaultdict(collections.Counter)
    cells_unit = collections.Counter()
    for name, (master, total) in power.items():
        by_unit[listing[name][1]][group[name]] += total
        cells_unit[listing[name][1]] += 1
    unit_sum = math.fsum(value for counter in by_unit.values() for value in counter.values())
    if abs(unit_sum - instance_sum) > TOLERANCE_MW:
        raise ReportError(f"units add up to {unit_sum:.6f} mW, the instances to {instance_sum:.6f} mW")
    lines += title("2  Units")
    lines.append("Units and block classes are those of the unit listing. Registers are split into")
    lines.append("free-running, gated and unclocked.")
    lines.append("")
    headers = ["class", "cells", "clock tree", "reg free", "reg gated", "reg idle", "logic", "SRAMs", "total"]
    rows = []
    for name in classes:
        if not cells_unit[name]:
            continue
        values = by_unit[name]
        shown = f"unit {name}" if name in UNITS else name
        rows.append([shown, cells_unit[name]] + [mw(values[column]) for column in GROUPS] +
                    [mw(sum(values.values()))])
    rows.append(["total", len(power)] + [mw(by_group[column]) for column in GROUPS] + [mw(instance_sum)])
    lines += table(headers, rows)

    # Clock gates and what they clock
    gates = sorted(name for name in design.cells if design.kind(name) == "clock gate")
    behind = collections.defaultdict(list)
    for name, (root, pin, gate) in sinks.items():
        if gate:
            behind[gate].append(name)
    tree_behind = collections.Counter()
    gates_behind = collections.Counter()
    for name, (root, level, gate) in tree.items():
        if gate and design.kind(name) == "buffer":
            tree_behind[gate] += power[name][1]
        elif gate:
            gates_behind[gate] += 1

    gate_rows = []
    for name in gates:
        master, pins = design.cells[name]
        enable = (pins.get("GATE") or ["(open)"])[0]
        clock = density(name, "CLK")
        gated = density(name, "GCLK")
        root = tree[name][0] if name in tree else None
        flops = [flop for flop in behind[name] if design.kind(flop) == "register"]
        gate_rows.append({
            "name": name,
            "unit": listing[name][1],
            "enable": enable,
            "duty": gated / clock if clock > 0 else 0.0,
            "clock duty": clock / rate[root] if root else 0.0,
            "flops": len(flops),
            "groups": sorted(collections.Counter(register_group(flop) for flop in flops).items(),
                             key=lambda item: (-item[1], item[0])),
            "gate mW": power[name][1],
            "tree mW": tree_behind[name],
            "flop mW": math.fsum(power[flop][1] for flop in flops),
            "inner": gates_behind[name],
        })

    def group_text(groups, limit):
        text = ", ".join(f"{group_name} ({count})" for group_name, count in groups[:limit])
        if len(groups) > limit:
            text += f", {len(groups) - limit} more"
        return text or "none"

    lines += title("3  Clock gates")
    lines.append("Each gate's enable (GATE net), the duty of its gated clock over its own clock pin, the")
    lines.append("duty of that clock pin (below 100% when the gate sits behind another gate), the")
    lines.append("registers on its gated clock through buffers, and the power of the gate, of the buffers")
    lines.append("behind it and of its registers. Gates behind a gate are counted under 'inner'.")
    lines.append("")
    if args.summary:
        lines.append(f"{len(gate_rows)} gates. The row of each gate is left out in this summary; "
                     "rerun without --summary for it.")
    else:
        rows = []
        for row in sorted(gate_rows, key=lambda row: (-row["flop mW"], row["name"])):
            rows.append([row["name"], row["unit"], row["enable"], percent(row["duty"]), percent(row["clock duty"]),
                         row["flops"], row["inner"], mw(row["gate mW"]), mw(row["tree mW"]), mw(row["flop mW"]),
                         group_text(row["groups"], 3)])
        lines += table(["gate", "unit", "enable", "duty", "clock duty", "flops", "inner", "gate mW", "tree mW",
                        "flop mW", "register groups"], rows, left=(0, 1, 2, 10))

    # By enable
    enables = collections.defaultdict(list)
    for row in gate_rows:
        enables[row["enable"]].append(row)
    rows = []
    for enable, members in enables.items():
        flops = sum(row["flops"] for row in members)
        duty = (sum(row["duty"] * row["clock duty"] * row["flops"] for row in members) / flops if flops
                else sum(row["duty"] * row["clock duty"] for row in members) / len(members))
        groups = collections.Counter()
        for row in members:
            for group_name, count in row["groups"]:
                groups[group_name] += count
        rows.append((math.fsum(row["gate mW"] + row["tree mW"] + row["flop mW"] for row in members),
                     [enable, len(members), flops, percent(duty),
                      mw(math.fsum(row["gate mW"] + row["tree mW"] for row in members)),
                      mw(math.fsum(row["flop mW"] for row in members)),
                      group_text(sorted(groups.items(), key=lambda item: (-item[1], item[0])), 2)]))
    lines.append("")
    lines.append(f"The {len(enables)} enables are given below by power. The duty is that of the registers'")
    lines.append("clock over the clock port, averaged over the registers.")
    lines.append("")
    rows.sort(key=lambda item: (-item[0], item[1][0]))
    shown = rows if not args.enables else rows[:args.enables]
    table_rows = [row for total, row in shown]
    if len(shown) < len(rows):
        rest = rows[len(shown):]
        table_rows.append([f"{len(rest)} other enables", sum(row[1] for total, row in rest),
                           sum(row[2] for total, row in rest), "",
                           mw(math.fsum(float(row[4]) for total, row in rest)),
                           mw(math.fsum(float(row[5]) for total, row in rest)), ""])
    lines += table(["enable", "gates", "flops", "duty", "gates+tree mW", "flop mW", "register groups"],
                   table_rows, left=(0, 6))

    # By duty band
    bands = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in gate_rows:
        band = bands[band_name(row["duty"] * row["clock duty"])]
        band[0] += 1
        band[1] += row["flops"]
        band[2] += row["gate mW"] + row["tree mW"]
        band[3] += row["flop mW"]
    order = [band_name(value) for value in [0.0] + DUTY_BANDS]
    lines.append("")
    lines.append("The gates are given below by the duty of their gated clock over the clock port.")
    lines.append("")
    lines += table(["duty band", "gates", "flops", "gates+tree mW", "flop mW"],
                   [[name, bands[name][0], bands[name][1], mw(bands[name][2]), mw(bands[name][3])]
                    for name in order if name in bands])

    # Register groups
    register_rows = collections.defaultdict(lambda: {"flops": 0, "mW": 0.0, "clock": 0.0, "data": 0.0,
                                                     "units": set(), "gated": 0})
    for name, (master, pins) in design.cells.items():
        if design.kind(name) != "register":
            continue
        spare = listing[name][1] in UNCOUNTED
        entry = register_rows["(spare flip-flops)" if spare else register_group(name)]
        entry["flops"] += 1
        entry["mW"] += power[name][1]
        entry["units"].add(listing[name][1])
        if name in sinks:
            root, pin, gate = sinks[name]
            cycles = rate[root] / 2
            entry["clock"] += density(name, pin) / rate[root]
            output = "Q" if "Q" in pins else design.output_pin(name)
            entry["data"] += density(name, output) / cycles
            entry["gated"] += gate is not None
    rows = []
    for name, entry in sorted(register_rows.items(), key=lambda item: (-item[1]["mW"], item[0])):
        flops = entry["flops"]
        rows.append([name, "+".join(sorted(entry["units"])), flops, mw(entry["mW"]), percent(entry["clock"] / flops),
                     f"{entry['data'] / flops:.4f}", entry["gated"]])
    lines += title("4  Register groups")
    lines.append("Flip-flops are grouped by RTL name, without bit indices and synthesis suffix. The clock")
    lines.append("duty and data activity are averages over the group, and 'behind gate' counts its flops")
    lines.append("that a clock gate drives.")
    lines.append("")
    shown = rows if not args.groups else rows[:args.groups]
    if len(shown) < len(rows):
        rest = rows[len(shown):]
        shown = shown + [[f"{len(rest)} other groups", "", sum(row[2] for row in rest),
                          mw(math.fsum(float(row[3]) for row in rest)), "", "", sum(row[6] for row in rest)]]
    lines += table(["register group", "unit", "flops", "mW", "clock duty", "data/cycle", "behind gate"], shown,
                   left=(0, 1))

    # Clock tree by level
    levels = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, (root, level, gate) in tree.items():
        entry = levels[(root, level)]
        if design.kind(name) == "clock gate":
            entry[2] += 1
            entry[3] += power[name][1]
        elif gate:
            entry[4] += 1
            entry[5] += power[name][1]
        else:
            entry[0] += 1
            entry[1] += power[name][1]
    lines += title("5  Clock tree")
    lines.append("Cells of the clock tree by clock and level, counted in cells from the clock port. Buffers")
    lines.append("ahead of every gate run at the full rate, the others behind a gate.")
    lines.append("")
    rows = []
    totals = [0, 0.0, 0, 0.0, 0, 0.0]
    for (root, level), entry in sorted(levels.items()):
        rows.append([root, level, entry[0], mw(entry[1]), entry[2], mw(entry[3]), entry[4], mw(entry[5])])
        totals = [total + value for total, value in zip(totals, entry)]
    rows.append(["total", "", totals[0], mw(totals[1]), totals[2], mw(totals[3]), totals[4], mw(totals[5])])
    lines += table(["clock", "level", "full-rate buffers", "mW", "gates", "mW", "gated buffers", "mW"], rows)
    loose = [name for name in gates if name not in tree]
    lines.append("")
    lines.append(f"Gates that no clock port reaches: {len(loose)}. Loads of the clock nets that are neither")
    lines.append(f"tree cells nor clock pins: {len(others)}"
                 + (f", such as {others[0][0]}/{others[0][1]}." if others else "."))
    tree_class = collections.Counter(listing[name][1] for name in tree if design.kind(name) == "buffer")
    lines.append("Buffers of the tree by class of the unit listing: "
                 + ", ".join(f"{name} {count}" for name, count in sorted(tree_class.items())) + ".")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by group, unit, gate and register")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells or SRAMs, repeated")
    parser.add_argument("--source", help="what the first line names as the source, by default the run folder")
    parser.add_argument("--summary", action="store_true", help="give the clock gates by enable and duty band only")
    parser.add_argument("--enables", type=int, default=0, help="show only this many enables, the rest summed")
    parser.add_argument("--groups", type=int, default=0, help="show only this many register groups, the rest summed")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("units", help="unit listing of unit_cells.py")
    parser.add_argument("report", help="report to write")
    args = parser.parse_args()
    try:
        text = build_report(args)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"power-report: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    pathlib.Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
