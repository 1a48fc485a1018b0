#!/usr/bin/env python3
# ============================================================================
# eco_logic.py
# Changed logic between two synthesized netlists, as a layout patch
# ============================================================================

"""Finds the register, macro and port inputs whose function differs between
the synthesized netlist of the frozen RTL and that of the patched RTL, and
writes the patched netlist's logic cones of those inputs as Tcl lists that
flow/eco_functional.tcl applies to the routed database.

Functions are compared by random simulation: every register output, macro
output, port and named (kept) cell output is a free input whose random word
is derived from its name, so both netlists see the same values wherever the
names match. A difference that only a rare input value shows can escape the
patterns, so every input that a new named cell reaches is taken as changed
as well. The ECO's equivalence check in sign-off then proves the result.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

WORD_BITS = 4096
MASK = (1 << WORD_BITS) - 1


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()
        self.buses = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        widths = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            first = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
            last = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
            if first and last:
                widths[match.group(1)] = (int(first.group(1)), int(last.group(1)))
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            body = block_body(text, match.end() - 1)
            model = CellModel(name)
            if re.search(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body, re.M) \
                    or "clock_gating_integrated_cell" in body or re.search(r"^\s*memory\s*\(", body, re.M):
                model.sequential = True
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = block_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    model.inputs.append(pin.group(1))
                    if re.search(r"clock\s*:\s*true", pin_body):
                        model.clock_pins.add(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    model.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r"^\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body, re.M):
                bus_body = block_body(body, bus.end() - 1)
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body).group(1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body).group(1)
                first, last = widths[bus_type]
                step = -1 if first > last else 1
                bits = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
                model.buses[bus.group(1)] = bits
                for bit in bits:
                    if direction == "input":
                        model.inputs.append(bit)
                    else:
                        model.outputs[bit] = None
            cells[name] = model
    return cells


def block_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise PatchError("unbalanced Liberty group")


# Boolean function of a Liberty string, as a tree of tuples
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced function '{text}'")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise PatchError(f"function '{text}' not read to its end")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise PatchError(f"{path}: no module")
        body = module.group(1)
        if re.search(r"^\s*assign\b", body, re.M):
            raise PatchError(f"{path}: assign statements are not read")
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
            direction, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
        statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for match in statement.finditer(body):
            master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in cells:
                raise PatchError(f"{path}: no Liberty model of {master} ({name})")
            name = name.lstrip("\\")
            pins = {}
            model = cells[master]
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    parts = [part.strip() for part in net[1:-1].split(",")]
                    bits = model.buses.get(pin, [])
                    if len(parts) != len(bits):
                        raise PatchError(f"{path}: {name}/{pin} has {len(parts)} nets for {len(bits)} bits")
                    for bit, part in zip(bits, parts):
                        part = part.lstrip("\\")
                        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", part):
                            raise PatchError(f"{path}: constant on {name}/{bit}")
                        pins[bit] = part
                    continue
                net = net.lstrip("\\")
                if net:
                    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        raise PatchError(f"{path}: constant on {name}/{pin}")
                    pins[pin] = net
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in model.outputs:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def free_word(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WORD_BITS:
        digest += hashlib.sha256(f"{key}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


def generated(name):
    return re.fullmatch(r"_\d+_", name) is not None


class Simulator:
    """Signatures of the nets of one netlist"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.words = {}
        self.trees = {}

    def boundary(self, net):
        """Free-input key of a net, or None for a net driven by plain logic"""
        netlist = self.netlist
        if net in netlist.ports and netlist.ports[net] == "input":
            return f"port:{net}"
        if net not in netlist.driver:
            if net in netlist.ports:
                raise PatchError(f"output port {net} read as an input")
            raise PatchError(f"net {net} has no driver")
        name, pin = netlist.driver[net]
        master, _ = netlist.instances[name]
        model = self.cells[master]
        if model.sequential or not generated(name):
            return f"cell:{name}/{pin}"
        return None

    def word(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in self.words:
                stack.pop()
                continue
            key = self.boundary(net)
            if key is not None:
                self.words[net] = free_word(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.instances[name]
            model = self.cells[master]
            missing = [pins[input_pin] for input_pin in model.inputs
                       if input_pin in pins and pins[input_pin] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            function = model.outputs.get(pin)
            if function is None:
                raise PatchError(f"{master}/{pin} has no function")
            if (master, pin) not in self.trees:
                self.trees[(master, pin)] = parse_function(function)
            values = {input_pin: self.words[pins[input_pin]] for input_pin in model.inputs if input_pin in pins}
            self.words[net] = evaluate(self.trees[(master, pin)], values)
            stack.pop()
        return self.words[start]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def endpoints(netlist, cells):
    """Inputs of registers, macros, clock gates and named cells, and output ports"""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        model = cells[master]
        if not (model.sequential or not generated(name)):
            continue
        for pin in model.inputs:
            if pin in pins:
                points[f"{name}/{pin}"] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[f"port:{port}"] = port
    return points


def cone(netlist, simulator, start):
    """Generated cells in the fan-in of a net, up to free inputs"""
    cells = []
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if simulator.boundary(net) is not None:
            continue
        name, _ = netlist.driver[net]
        if name in cells:
            continue
        cells.append(name)
        master, pins = netlist.instances[name]
        for pin in simulator.cells[master].inputs:
            if pin in pins:
                stack.append(pins[pin])
    return cells


def family(master):
    return re.sub(r"_\d+$", "", master)


def tcl_word(text):
    return "{" + text + "}"


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, help="patch for the layout")
    parser.add_argument("--report", required=True)
    parser.add_argument("base")
    parser.add_argument("patched")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    patched = Netlist(arguments.patched, cells)
    base_simulator = Simulator(base, cells)
    patched_simulator = Simulator(patched, cells)

    report = []

    # Named cells and ports of both
    if base.ports != patched.ports:
        raise PatchError("the ports differ")
    named_base = {name: master for name, (master, _) in base.instances.items()
                  if cells[master].sequential or not generated(name)}
    named_patched = {name: master for name, (master, _) in patched.instances.items()
                     if cells[master].sequential or not generated(name)}
    removed = sorted(set(named_base) - set(named_patched))
    if removed:
        raise PatchError(f"{len(removed)} registers or named cells of the base are gone, e.g. {removed[:5]}")
    # Synthesis may size a register otherwise, and layout sizes it again
    for name in sorted(set(named_base) & set(named_patched)):
        if family(named_base[name]) != family(named_patched[name]):
            raise PatchError(f"{name} is {named_base[name]} in the base and {named_patched[name]} patched")
    added = sorted(set(named_patched) - set(named_base))
    for name in added:
        if cells[named_patched[name]].sequential:
            raise PatchError(f"new register or macro {name}: the patch adds no state")

    # Endpoints whose function differs
    base_points = endpoints(base, cells)
    patched_points = endpoints(patched, cells)
    changed = []
    for point, net in sorted(patched_points.items()):
        name = point.split("/")[0]
        if name in added:
            continue
        if point not in base_points:
            raise PatchError(f"{point} is connected only in the patched netlist")
        if base_simulator.word(base_points[point]) != patched_simulator.word(net):
            changed.append(point)
    by_simulation = len(changed)

    # Inputs that a new named cell reaches through plain logic have changed,
    # whatever the patterns showed
    reached = set()
    frontier = []
    for name in added:
        master, pins = patched.instances[name]
        frontier += [net for pin, net in pins.items() if pin in cells[master].outputs]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for load, pin in patched.loads.get(net, []):
            master, pins = patched.instances[load]
            if cells[master].sequential or not generated(load):
                reached.add(f"{load}/{pin}")
                continue
            for output_pin, output_net in pins.items():
                if output_pin in cells[master].outputs and output_net not in seen:
                    seen.add(output_net)
                    frontier.append(output_net)
        if net in patched.ports and patched.ports[net] == "output":
            reached.add(f"port:{net}")
    by_structure = sorted(point for point in reached if point not in changed)
    changed = sorted(set(changed) | reached)

    for point in base_points:
        if point not in patched_points:
            raise PatchError(f"{point} is connected only in the base netlist")
    for point in changed:
        if point.startswith("port:"):
            raise PatchError(f"output {point} changed; the patch handles register inputs only")
        name, pin = point.split("/")
        master = patched.instances[name][0]
        if pin in cells[master].clock_pins or cells[master].name.startswith("sg13g2_slgcp"):
            raise PatchError(f"{point}: a clock or clock-gate input changed; the patch handles data inputs only")

    # Cones of the changed inputs in the patched netlist
    cone_cells = []
    for point in changed:
        for name in cone(patched, patched_simulator, patched_points[point]):
            if name not in cone_cells:
                cone_cells.append(name)
    new_names = {name: f"{arguments.prefix}_{index}" for index, name in enumerate(cone_cells)}

    def source(net):
        """Where a net of the patched netlist comes from, in the layout's terms"""
        key = patched_simulator.boundary(net)
        if key is None:
            name, pin = patched.driver[net]
            return f"net {arguments.prefix}_net_{new_names[name].split('_')[-1]}_{pin}"
        if key.startswith("port:"):
            return f"port {tcl_word(layout_name(net))}"
        name, pin = key[5:].rsplit("/", 1)
        return f"pin {tcl_word(layout_name(name))} {pin}"

    lines = ["# generated by flow/eco_logic.py from the synthesized netlists of the frozen",
             "# and the patched RTL; do not edit", ""]
    lines.append("# New named cells: master, name, output pin")
    lines.append("set eco_named_cells {")
    for name in added:
        master, pins = patched.instances[name]
        outputs = [pin for pin in pins if pin in cells[master].outputs]
        lines.append(f"  {{{master} {tcl_word(layout_name(name))} {' '.join(outputs)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Copied logic: master, name, then pin and source of each input, and the")
    lines.append("# net of each output")
    lines.append("set eco_logic_cells {")
    for name in cone_cells:
        master, pins = patched.instances[name]
        entries = []
        for pin in cells[master].inputs:
            if pin in pins:
                entries.append(f"{{{pin} {source(pins[pin])}}}")
        for pin in cells[master].outputs:
            if pin in pins:
                entries.append(f"{{{pin} net {arguments.prefix}_net_{new_names[name].split('_')[-1]}_{pin}}}")
        lines.append(f"  {{{master} {new_names[name]} {{{' '.join(entries)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Changed inputs: instance, pin, new source")
    lines.append("set eco_endpoints {")
    for point in changed:
        name, pin = point.split("/")
        lines.append(f"  {{{tcl_word(layout_name(name))} {pin} {{{source(patched_points[point])}}}}}")
    lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cone_cells:
        masters[patched.instances[name][0]] += 1
    report.append(f"eco-logic: base {len(base.instances)} cells, patched {len(patched.instances)} cells")
    report.append(f"eco-logic: {len(base_points)} endpoints compared with {WORD_BITS} random patterns")
    report.append(f"eco-logic: {len(changed)} changed inputs, {by_simulation} shown by the patterns and "
                  f"{len(by_structure)} more reached by new named cells: {', '.join(changed)}")
    report.append(f"eco-logic: {len(added)} new named cells: {', '.join(added)}")
    report.append(f"eco-logic: {len(cone_cells)} cells copied: "
                  + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco-logic: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
