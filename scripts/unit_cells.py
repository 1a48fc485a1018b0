#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Cells of the final netlist by unit and kind
# ============================================================================

"""Sorts every cell of a flat routed netlist into exactly one class: a unit
of the RTL, or a kind of cell that the layout flow adds at block level.

usage: unit_cells.py --lef LEF.. --liberty LIB --rtl FILE.. --top TOP
                     --listing CELLS.tsv NETLIST.v REPORT

Registers and clock gates keep the path of their RTL instance, so the top
instance that begins their name gives the unit. A clock gate that synthesis
inferred belongs to the unit of the registers behind it. A logic cell that
synthesis made up (_123_), or that timing repair built anew in its place
(remap123), belongs to the unit of the registers that its
output reaches through logic, where the top's SRAM wrappers and output ports
count as the top's own. A cell that reaches registers of several units is
the top's own logic, which shares signals between units. A cell that
reaches none belongs to the unit of the registers that feed it, if they lie
in one unit, and is otherwise counted as logic between units. Logic that an
ECO copies in (eco_12) follows the same rule. Cells that layout adds are
told by the names that the flow gives them or by their cell type. Spare
cells (spare_07_nand2_2_1, spare_revision_3) are counted apart, like SRAMs
and fill, with their area. Any other cell stops the script.
"""

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

UNITS = [
    "front_end",
    "fft_engine",
    "normalizer",
    "peak_tracker",
    "vector_table",
    "line_buffer",
    "vector_assigner",
    "vt_filter",
    "ring_node",
    "reg_file",
    "xbus_stages",
    "scheduler",
    "top",
]

# The unit of every module. sync_bit sits in both halves of the register
# ring. The top's own logic is its stream ports, reset synchronizers, clock
# gates and SRAM wrappers.
MODULE_UNITS = {
    "front_end": ["front_end"],
    "fft_engine": ["fft_engine"],
    "fft_butterfly": ["fft_engine"],
    "twiddle_rom": ["fft_engine"],
    "normalizer": ["normalizer"],
    "cordic_vector": ["normalizer"],
    "cordic_rotate": ["normalizer"],
    "peak_tracker": ["peak_tracker"],
    "vector_table": ["vector_table"],
    "line_buffer": ["line_buffer"],
    "line_writer": ["line_buffer"],
    "line_arbiter": ["line_buffer"],
    "vector_assigner": ["vector_assigner"],
    "window_bank": ["vector_assigner"],
    "match_window": ["vector_assigner"],
    "window_builder": ["vector_assigner"],
    "match_lane": ["vector_assigner"],
    "vt_filter": ["vt_filter"],
    "ring_node": ["ring_node"],
    "reg_file": ["reg_file"],
    "sync_bit": ["ring_node", "reg_file"],
    "xbus_stages": ["xbus_stages"],
    "scheduler": ["scheduler"],
    "mcdi": ["top"],
    "stream_port": ["top"],
    "sync_reset": ["top"],
    "clock_gate": ["top"],
    "sram_512x64": ["top"],
}

# Modules that only the patched RTL of an ECO holds, so the RTL of the
# frozen release may lack them
ECO_MODULE_UNITS = {
    "revision_tie": ["reg_file"],
}

# ----------------------------------------------------------------------------
# Classes that the layout flow adds
# ----------------------------------------------------------------------------

TIE = "tie cells"
CLOCK_TREE = "clock tree buffers"
HOLD = "hold delay cells"
REPAIR = "timing and design repair buffers"
PORT = "port buffers"
ANTENNA = "antenna diodes"
BETWEEN = "logic between units"
SRAM = "SRAMs"
FILL = "fill"
SPARE = "spares"
SPARE_IN_USE = "spare cells in use"

BLOCK_CLASSES = [TIE, CLOCK_TREE, HOLD, REPAIR, PORT, ANTENNA, BETWEEN, SPARE_IN_USE]
UNCOUNTED = [SRAM, FILL, SPARE]

# Names that the placer's repair and tree commands give their cells. The
# buffers of the test control trees and of the port registers' clears that
# the placed stage builds count with repair, whose fanout buffers they
# replace.
CLOCK_TREE_NAME = re.compile(r"clkbuf_\w+|clkload\d+")
HOLD_NAME = re.compile(r"hold\d+")
REPAIR_NAME = re.compile(r"(rebuffer|fanout|load_slew|max_cap)\d+|(scan_en|test_mode)_tree\d+"
                         r"|(core|ring)_port_reset_(root|leaf\d+|tree\d+)")
PORT_NAME = re.compile(r"(input|output)\d+")
# A buffer that the flow puts on a named port: PORT_input123 on the case
# ports, PORT_N_buffer at the scan outputs
NAMED_PORT_BUFFER = re.compile(r"(?P<port>\w+?)_input\d+|(?P<bus>\w+?)_(?P<bit>\d+)_buffer")

SYNTHESIS_NAME = re.compile(r"_\d+_")
# Logic that an ECO copies into the routed block
ECO_NAME = re.compile(r"eco_\w+")
# Logic that the placer's timing repair built anew in place of synthesis cells
REMAP_NAME = re.compile(r"remap\d+")
INFERRED_GATE_NAME = re.compile(r"clockgate\$_\d+")

# Spare islands name each cell by island, cell type and index. The revision
# bits of an ECO sit on spare ties of their own.
SPARE_ISLAND_NAME = re.compile(r"spare_\d+_\w+")
SPARE_REVISION_NAME = re.compile(r"spare_revision_\d+")

# Pins of the scan path and the gates' test enable, which carry no function
TEST_PINS = {"SCD", "SCE"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

def read_lef(paths):
    directions = {}
    blocks = set()
    areas = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1[ \t]*$", text, re.M | re.S):
            name, body = macro.groups()
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1[ \t]*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                if not direction:
                    raise NetlistError(f"{path}: pin {name}/{pin.group(1)} has no direction")
                # A bus pin (A_DIN[0]) is connected as a whole
                pins[pin.group(1)] = direction.group(1)
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1)
            directions[name] = pins
            if re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                blocks.add(name)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                areas[name] = float(size.group(1)) * float(size.group(2))
    return directions, blocks, areas


def read_liberty(path):
    """Cells with a flip-flop, and integrated clock gates."""
    text = open(path).read()
    cells = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    flip_flops = set()
    clock_gates = set()
    for index, (start, name) in enumerate(cells):
        end = cells[index + 1][0] if index + 1 < len(cells) else len(text)
        body = text[start:end]
        if re.search(r"clock_gating_integrated_cell", body):
            clock_gates.add(name)
        elif re.search(r"^\s*ff\s*\(", body, re.M):
            flip_flops.add(name)
    if not flip_flops or not clock_gates:
        raise NetlistError(f"{path}: no flip-flop or no clock gate cell found")
    return flip_flops, clock_gates


# ----------------------------------------------------------------------------
# RTL hierarchy
# ----------------------------------------------------------------------------

def read_hierarchy(paths, top):
    """Top instance name -> units, after checking that every module has a
    unit and sits only in instances of its own unit."""
    sources = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            sources[module.group(1)] = module.group(2)

    module_units = {**MODULE_UNITS, **ECO_MODULE_UNITS}
    unknown = sorted(set(sources) - set(module_units))
    if unknown:
        raise NetlistError(f"modules without a unit: {', '.join(unknown)}")
    missing = sorted(set(MODULE_UNITS) - set(sources))
    if missing:
        raise NetlistError(f"units name modules that the RTL lacks: {', '.join(missing)}")
    if top not in sources:
        raise NetlistError(f"top module {top} not in the RTL")

    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", re.M)
    children = {}
    for module, body in sources.items():
        children[module] = [(match.group(1), match.group(2)) for match in instance.finditer(body)
                            if match.group(1) in sources]

    # Below the top, a module's units must cover those of its children
    for module, body in children.items():
        if module == top:
            continue
        for child, name in body:
            if not set(module_units[child]) & set(module_units[module]):
                raise NetlistError(f"{module}.{name} is a {child}, of unit {module_units[child]}, "
                                   f"inside unit {module_units[module]}")

    prefixes = {}
    for child, name in children[top]:
        units = module_units[child]
        if len(units) != 1:
            raise NetlistError(f"top instance {name} ({child}) has no single unit")
        prefixes[name] = units[0]
    if not prefixes:
        raise NetlistError(f"no instances found in {top}")
    return prefixes


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Comments are skipped with the white space before a token
TOKEN = re.compile(r"(?:\s|//[^\n]*|/\*.*?\*/)*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|(\d+'[bodhBODH][0-9a-fA-FxXzZ_]+)|([(){},;.:]))", re.S)


def tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"line {line}: unparsed text {text[position:match.start() + 20]!r}")
        line += text.count("\n", position, match.end())
        position = match.end()
        escaped, word, index, constant, mark = match.groups()
        if escaped:
            yield ("name", escaped[1:], line)
        elif word:
            yield ("word", word, line)
        elif index:
            yield ("index", index, line)
        elif constant:
            yield ("constant", constant, line)
        else:
            yield ("mark", mark, line)
    if re.sub(r"//[^\n]*|/\*.*?\*/", "", text[position:], flags=re.S).strip():
        raise NetlistError(f"line {line}: unparsed text {text[position:position + 40]!r}")


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        if self.at >= len(self.stream):
            raise NetlistError("netlist ends inside a statement")
        return self.stream[self.at]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"line {token[2]}: expected {value or kind}, found {token[1]!r}")
        self.at += 1
        return token

    def identifier(self):
        kind, value, line = self.peek()
        if kind not in ("name", "word"):
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        self.at += 1
        return value

    def signal(self, nets):
        """A net, a bit of a bus, a constant or a concatenation."""
        kind, value, line = self.peek()
        if kind == "mark" and value == "{":
            self.take()
            while True:
                self.signal(nets)
                if self.take("mark")[1] == "}":
                    return
        if kind == "constant":
            self.take()
            return
        name = self.identifier()
        if self.peek()[0] == "index":
            name += self.take()[1]
        nets.append(name)

    def module(self):
        self.take("word", "module")
        top = self.identifier()
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        ports = {}
        cells = []
        while True:
            kind, value, line = self.peek()
            if kind == "word" and value == "endmodule":
                self.take()
                break
            if kind == "word" and value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.take()[1] if self.peek()[0] == "index" else None
                while True:
                    name = self.identifier()
                    if value != "wire":
                        ports[name] = (value, width)
                    if self.take("mark")[1] == ";":
                        break
                continue
            if kind != "word":
                raise NetlistError(f"line {line}: unexpected {value!r}")
            master = self.take()[1]
            name = self.identifier()
            self.take("mark", "(")
            pins = {}
            while self.peek()[1] != ")":
                self.take("mark", ".")
                pin = self.identifier()
                self.take("mark", "(")
                nets = []
                if self.peek()[1] != ")":
                    self.signal(nets)
                self.take("mark", ")")
                pins[pin] = nets
                if self.peek()[1] == ",":
                    self.take()
            self.take("mark", ")")
            self.take("mark", ";")
            cells.append((master, name, pins, line))
        if self.at != len(self.stream):
            raise NetlistError(f"line {self.peek()[2]}: text after endmodule")
        return top, ports, cells


def port_bits(ports):
    bits = set()
    for name, (direction, width) in ports.items():
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                bits.add(f"{name}[{bit}]")
        else:
            bits.add(name)
    return bits


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify(netlist, expected_top, directions, blocks, flip_flops, clock_gate_cells, prefixes, spares_moved=None):
    spares_moved = spares_moved or {}
    top, ports, cells = Parser(netlist).module()
    if top != expected_top:
        raise NetlistError(f"the netlist's module is {top}, not {expected_top}")
    port_names = set(ports)
    output_bits = port_bits({name: value for name, value in ports.items() if value[0] == "output"})

    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins, line) in enumerate(cells):
        if master not in directions:
            raise NetlistError(f"line {line}: cell {name} of unknown type {master}")
        for pin, nets in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise NetlistError(f"line {line}: {name} has no pin {pin} in {master}")
            for net in nets:
                if direction == "OUTPUT":
                    if net in driver:
                        raise NetlistError(f"line {line}: net {net} has two drivers")
                    driver[net] = (index, pin)
                else:
                    loads[net].append((index, pin))

    kinds = {}
    units = {}
    synthesis_cells = []
    inferred_gates = []
    spare_islands = []

    # Kind by type or name, unit by the top instance in the name. A metal-only
    # change takes spare cells into the function and gives freed cells to
    # the spares, by name.
    for index, (master, name, pins, line) in enumerate(cells):
        prefix = name.split(".", 1)[0]
        if name in spares_moved.get("taken", ()):
            kinds[index] = SPARE_IN_USE
        elif name in spares_moved.get("given", ()):
            kinds[index] = SPARE
        elif master in blocks:
            kinds[index] = SRAM
        elif master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            kinds[index] = FILL
        elif SPARE_ISLAND_NAME.fullmatch(name):
            kinds[index] = SPARE
            spare_islands.append(index)
        elif SPARE_REVISION_NAME.fullmatch(name):
            kinds[index] = SPARE
        elif master == "sg13g2_antennanp":
            kinds[index] = ANTENNA
        elif master.startswith("sg13g2_tie"):
            kinds[index] = TIE
        elif "." in name and prefix in prefixes:
            kinds[index] = prefixes[prefix]
            units[index] = {prefixes[prefix]}
        elif "." in name:
            raise NetlistError(f"line {line}: cell {name} ({master}) lies under {prefix}, "
                               f"which is no instance of the top")
        elif INFERRED_GATE_NAME.fullmatch(name) and master in clock_gate_cells:
            inferred_gates.append(index)
        elif (SYNTHESIS_NAME.fullmatch(name) or REMAP_NAME.fullmatch(name) or ECO_NAME.fullmatch(name)) \
                and master not in flip_flops and master not in clock_gate_cells:
            synthesis_cells.append(index)
        elif CLOCK_TREE_NAME.fullmatch(name):
            kinds[index] = CLOCK_TREE
        elif HOLD_NAME.fullmatch(name):
            kinds[index] = HOLD
        elif REPAIR_NAME.fullmatch(name):
            kinds[index] = REPAIR
        elif PORT_NAME.fullmatch(name) or named_port_buffer(name, port_names):
            kinds[index] = PORT
        else:
            raise NetlistError(f"line {line}: cell {name} ({master}) fits no class")

    # A spare of an island that drives anything but spares serves a function
    # and must not leave the count
    for index in spare_islands:
        master, name, pins, line = cells[index]
        for pin, nets in pins.items():
            if directions[master][pin] != "OUTPUT":
                continue
            for net in nets:
                readers = [cells[load][1] for load, _ in loads.get(net, [])
                           if kinds.get(load) not in (SPARE, ANTENNA)]
                if net in output_bits:
                    readers.append("an output port")
                if readers:
                    raise NetlistError(f"line {line}: spare cell {name} ({master}) drives {readers[0]} "
                                       f"through net {net}")

    def unit_loads(net, seen):
        """Units of the registers and gates that a net reaches through
        cells that belong to no unit yet."""
        found = set()
        for index, pin in loads.get(net, []):
            master = cells[index][0]
            if pin in TEST_PINS and (master in flip_flops or master in clock_gate_cells):
                continue
            if index in units:
                found |= units[index]
            elif kinds.get(index) in (SRAM, FILL, ANTENNA, TIE, SPARE):
                continue
            elif index not in seen:
                seen.add(index)
                for output_pin, nets in cells[index][2].items():
                    if directions[master][output_pin] == "OUTPUT":
                        for output in nets:
                            found |= unit_loads(output, seen)
        return found

    # An inferred gate belongs to the unit of the registers behind it
    for index in inferred_gates:
        gated = set()
        for net in cells[index][2]["GCLK"]:
            gated |= unit_loads(net, set())
        if not gated:
            raise NetlistError(f"clock gate {cells[index][1]} gates no register of a unit")
        units[index] = gated
        kinds[index] = next(iter(gated)) if len(gated) == 1 else BETWEEN

    forward = {}

    def forward_units(index):
        if index in forward:
            return forward[index]
        forward[index] = frozenset()
        master, name, pins, line = cells[index]
        found = set()
        for pin, nets in pins.items():
            if directions[master][pin] != "OUTPUT":
                continue
            for net in nets:
                if net in output_bits:
                    found.add("top")
                for load, load_pin in loads.get(net, []):
                    load_master = cells[load][0]
                    if load_pin in TEST_PINS and (load_master in flip_flops or load_master in clock_gate_cells):
                        continue
                    if load in units:
                        found |= units[load]
                    elif kinds.get(load) == SRAM:
                        found.add("top")
                    elif kinds.get(load) in (FILL, ANTENNA, TIE, SPARE):
                        continue
                    else:
                        found |= forward_units(load)
        forward[index] = frozenset(found)
        return forward[index]

    backward = {}

    def backward_units(index):
        if index in backward:
            return backward[index]
        backward[index] = frozenset()
        master, name, pins, line = cells[index]
        found = set()
        for pin, nets in pins.items():
            if directions[master][pin] == "OUTPUT":
                continue
            for net in nets:
                if net not in driver:
                    continue
                source = driver[net][0]
                if source in units:
                    found |= units[source]
                elif kinds.get(source) in (SRAM, TIE, SPARE):
                    continue
                else:
                    found |= backward_units(source)
        backward[index] = frozenset(found)
        return backward[index]

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    rules = {}
    for index in synthesis_cells:
        after = forward_units(index)
        if len(after) == 1:
            kinds[index] = next(iter(after))
            rules[index] = "loads"
            continue
        if len(after) > 1:
            kinds[index] = "top"
            rules[index] = "shared"
            continue
        before = backward_units(index)
        if len(before) == 1:
            kinds[index] = next(iter(before))
            rules[index] = "drivers"
            continue
        kinds[index] = BETWEEN
        rules[index] = "loads " + ("+".join(sorted(after)) or "none") + ", drivers " + ("+".join(sorted(before)) or "none")

    for index in inferred_gates:
        rules[index] = "gated " + "+".join(sorted(units[index]))

    unplaced = [cells[index][1] for index in range(len(cells)) if index not in kinds]
    if unplaced:
        raise NetlistError(f"{len(unplaced)} cells without a class, such as {unplaced[:5]}")
    return top, cells, kinds, rules, flip_flops, clock_gate_cells


def named_port_buffer(name, port_names):
    match = NAMED_PORT_BUFFER.fullmatch(name)
    if not match:
        return False
    if match.group("port"):
        return match.group("port") in port_names
    return match.group("bus") in port_names


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def write_report(path, listing, areas, top, cells, kinds, rules, flip_flops, clock_gate_cells):
    counts = collections.Counter(kinds.values())
    registers = collections.Counter(kinds[index] for index, cell in enumerate(cells) if cell[0] in flip_flops)
    gates = collections.Counter(kinds[index] for index, cell in enumerate(cells) if cell[0] in clock_gate_cells)
    by_rule = collections.Counter((kinds[index], rule.split()[0]) for index, rule in rules.items())

    counted = sum(counts[name] for name in UNITS + BLOCK_CLASSES)
    total = len(cells) - sum(counts[name] for name in UNCOUNTED)
    if counted != total:
        raise NetlistError(f"classes add up to {counted} of {total} cells")

    lines = [f"# unit_cells: {top}, {len(cells)} instances",
             f"{'class':40s} {'cells':>8s} {'flip-flops':>10s} {'gates':>6s} {'by loads':>8s} {'shared':>8s} "
             f"{'by drivers':>10s}"]
    for name in UNITS:
        lines.append(f"{'unit ' + name:40s} {counts[name]:8d} {registers[name]:10d} {gates[name]:6d} "
                     f"{by_rule[(name, 'loads')]:8d} {by_rule[(name, 'shared')]:8d} {by_rule[(name, 'drivers')]:10d}")
    for name in BLOCK_CLASSES:
        lines.append(f"{'block ' + name:40s} {counts[name]:8d} {registers[name]:10d} {gates[name]:6d}")
    # The spare flip-flops stay outside the total, as their cells do
    counted_registers = sum(registers[name] for name in UNITS + BLOCK_CLASSES)
    counted_gates = sum(gates[name] for name in UNITS + BLOCK_CLASSES)
    lines.append(f"{'total':40s} {counted:8d} {counted_registers:10d} {counted_gates:6d}")

    # Classes outside the count, with their area
    apart_area = collections.Counter()
    for index, (master, name, pins, line) in enumerate(cells):
        if kinds[index] in UNCOUNTED:
            if master not in areas:
                raise NetlistError(f"line {line}: no size of {master} in the LEF files")
            apart_area[kinds[index]] += areas[master]
    lines.append(f"{'class':40s} {'cells':>8s} {'area (um2)':>12s}")
    for name in UNCOUNTED:
        lines.append(f"{'apart ' + name:40s} {counts[name]:8d} {apart_area[name]:12.1f}")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    with open(listing, "w") as out:
        out.write("cell\ttype\tclass\thow\n")
        for index, (master, name, pins, line) in enumerate(cells):
            out.write(f"{name}\t{master}\t{kinds[index]}\t{rules.get(index, 'name or type')}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--listing", required=True)
    parser.add_argument("--spares-moved", help="lines 'taken NAME' and 'given NAME' of a metal-only change")
    parser.add_argument("netlist")
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        directions, blocks, areas = read_lef(args.lef)
        flip_flops, clock_gate_cells = read_liberty(args.liberty)
        prefixes = read_hierarchy(args.rtl, args.top)
        spares_moved = {}
        if args.spares_moved:
            for number, text in enumerate(open(args.spares_moved), 1):
                fields = text.split()
                if len(fields) != 2 or fields[0] not in ("taken", "given"):
                    raise NetlistError(f"{args.spares_moved} line {number}: not 'taken NAME' or 'given NAME'")
                spares_moved.setdefault(fields[0], set()).add(fields[1])
        result = classify(open(args.netlist).read(), args.top, directions, blocks, flip_flops, clock_gate_cells, prefixes,
                          spares_moved)
        write_report(args.report, args.listing, areas, *result)
    except (NetlistError, OSError) as error:
        print(f"unit_cells: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
