#!/usr/bin/env python3
# ============================================================================
# release_partners.py
# Partner cells for registers that one release lacks
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

KIND_SUFFIX = re.compile(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$")
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\((.*?)\);[ \t]*$", re.S | re.M)
CLOCK_PINS = {"CLK"}
GATE_OUTPUT = "GCLK"
GATE_ENABLE = "GATE"


def library_cells(liberty_files):
    registers, gates, ties = set(), set(), {}
    for path in liberty_files:
        name = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([01])\"", line)
            if found and name and pin:
                ties[name] = (pin, "1'b" + found.group(1))
            elif name and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gates.add(name)
            elif name and re.match(r"\s*(ff|latch)\s*\(", line):
                registers.add(name)
    return registers - gates, gates, ties


def split_pins(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        index = open_at + 1
        depth = 1
        while depth:
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins[pin] = text[open_at + 1:index - 1].strip()
        position = index


def register_key(instance):
    return KIND_SUFFIX.sub("", instance)


class Design:
    def __init__(self, path, register_cells, gate_cells, tie_cells):
        self.path = path
        self.text = open(path).read()
        self.cells = {}
        self.constants = {}
        for found in INSTANCE.finditer(self.text):
            cell = found.group(1)
            if cell in tie_cells:
                pin, value = tie_cells[cell]
                net = split_pins(found.group(3)).get(pin)
                if net:
                    self.constants[same(net)] = value
                continue
            if cell not in register_cells and cell not in gate_cells:
                continue
            instance = found.group(2).strip()
            name = instance[1:] if instance.startswith("\\") else instance
            kind = "clock gate" if cell in gate_cells else "register"
            key = name if kind == "clock gate" else register_key(name)
            if key in self.cells:
                sys.exit(f"partners: {path}: two cells pair as {key}")
            self.cells[key] = {
                "cell": cell, "instance": instance, "name": name, "kind": kind,
                "pins": split_pins(found.group(3)), "span": found.span(),
            }
        ports = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", self.text, re.S)
        self.ports = {port.strip() for port in ports.group(1).split(",")}
        self.added = []
        self.moves = {}


def same(net):
    return re.sub(r"\s+", "", net)


def spell(net):
    """An escaped name ends at white space"""
    return net + " " if net.startswith("\\") else net


def constant(net):
    return re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", same(net)) is not None


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def net_map(source, other, paired):
    """Nets of the source at control pins of paired cells, as the other design names them"""
    votes = {}
    for key in paired:
        mine, theirs = source.cells[key], other.cells[key]
        for pin, net in mine["pins"].items():
            if pin in ("D", "Q", "Q_N", GATE_ENABLE) or pin not in theirs["pins"]:
                continue
            votes.setdefault(same(net), {}).setdefault(theirs["pins"][pin], 0)
            votes[same(net)][theirs["pins"][pin]] += 1
    mapping = {net: max(choices, key=choices.get) for net, choices in votes.items()}
    mapping.update(source.constants)
    for port in source.ports & other.ports:
        mapping[port] = port
    return mapping


def translate(net, mapping, where):
    if constant(net):
        return net
    if same(net) not in mapping:
        sys.exit(f"partners: no net of the other design matches {net} at {where}")
    return mapping[same(net)]


# ----------------------------------------------------------------------------
# Partners
# ----------------------------------------------------------------------------

# eqcheck pairs registers by name and leaves every point behind a lonely one
# undecided. A partner register holds its own value, so its data pin differs
# unless the original never loads. A partner clock gate is always open, and
# the registers behind the original gate move behind it on the other side,
# so they stay paired and the difference stays at the gate enable.

def add_partners(source, other, mapping, counter):
    """Partners in the other design for cells that only the source has"""
    lonely = [key for key in source.cells if key not in other.cells]
    made = []

    # Gates first, since the registers behind them take the partner's clock
    for key in sorted(lonely, key=lambda key: source.cells[key]["kind"] != "clock gate"):
        cell = source.cells[key]
        pins = {}
        for pin, net in cell["pins"].items():
            where = f"{cell['name']}/{pin}"
            if cell["kind"] == "clock gate" and pin == GATE_ENABLE:
                pins[pin] = "1'b1"
            elif pin in ("Q", "Q_N", GATE_OUTPUT):
                counter[0] += 1
                pins[pin] = f"partner_net_{counter[0]}"
            elif pin == "D":
                continue
            else:
                pins[pin] = translate(net, mapping, where)
        if "D" in cell["pins"]:
            pins["D"] = pins["Q"]
        if cell["kind"] == "clock gate":
            mapping[same(cell["pins"][GATE_OUTPUT])] = pins[GATE_OUTPUT]
        other.added.append((cell, pins))
        made.append((key, cell["kind"]))

    # Paired cells behind a lonely gate move behind its partner
    for key, kind in made:
        if kind != "clock gate":
            continue
        gated = same(source.cells[key]["pins"][GATE_OUTPUT])
        for mine_key, mine in source.cells.items():
            if mine_key in other.cells and same(mine["pins"].get("CLK", "")) == gated:
                other.moves[mine_key] = mapping[gated]
    return made


def reconnect(body, pin, net, name):
    pattern = r"(\." + pin + r"\s*\()((?:\\\S+\s|[^()])*?)(\))"
    body, count = re.subn(pattern, lambda found: found.group(1) + spell(net) + found.group(3), body, count=1)
    if count != 1:
        sys.exit(f"partners: {name} has no pin {pin}")
    return body


def write(design, path, held):
    text = design.text
    edits = []
    for key, cell in design.cells.items():
        if key not in design.moves and key not in held:
            continue
        start, end = cell["span"]
        body = text[start:end]
        if key in design.moves:
            body = reconnect(body, "CLK", design.moves[key], cell["name"])
        if key in held and cell["kind"] == "clock gate":
            body = reconnect(body, GATE_ENABLE, "1'b1", cell["name"])
        elif key in held:
            if not cell["pins"].get("Q"):
                sys.exit(f"partners: {cell['name']} has no output to hold")
            body = reconnect(body, "D", cell["pins"]["Q"], cell["name"])
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    nets = {net for cell, pins in design.added for net in pins.values() if net.startswith("partner_net_")}
    nets |= {net for net in design.moves.values() if net.startswith("partner_net_")}
    lines = []
    for cell, pins in design.added:
        connections = ", ".join(f".{pin}({spell(net)})" for pin, net in pins.items())
        lines.append(f"  {cell['cell']} {cell['instance']} ({connections});")
    end = text.rindex("endmodule")
    text = text[:end] + "".join(line + "\n" for line in lines) + text[end:]

    # Wires go ahead of their first use
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);\n", text, re.S).end()
    text = text[:header] + "".join(f"  wire {net};\n" for net in sorted(nets)) + text[header:]
    open(path, "w").write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reference-out", required=True)
    parser.add_argument("--candidate-out", required=True)
    parser.add_argument("--cells", required=True, help="every register and clock gate, with its side")
    parser.add_argument("--hold", help="registers that hold and clock gates that stay open, one a line")
    arguments = parser.parse_args()
    held = set()
    if arguments.hold:
        held = {line.strip() for line in open(arguments.hold) if line.strip()}

    register_cells, gate_cells, tie_cells = library_cells(arguments.liberty)
    reference = Design(arguments.reference, register_cells, gate_cells, tie_cells)
    candidate = Design(arguments.candidate, register_cells, gate_cells, tie_cells)
    paired = [key for key in reference.cells if key in candidate.cells]

    counter = [0]
    new = add_partners(candidate, reference, net_map(candidate, reference, paired), counter)
    gone = add_partners(reference, candidate, net_map(reference, candidate, paired), counter)
    unknown = held - set(reference.cells) - set(candidate.cells)
    if unknown:
        sys.exit(f"partners: no register or clock gate {sorted(unknown)[0]} to hold")
    write(reference, arguments.reference_out, held)
    write(candidate, arguments.candidate_out, held)

    with open(arguments.cells, "w") as table:
        table.write("name\tkind\tside\tinstance\n")
        for key in sorted(set(reference.cells) | set(candidate.cells)):
            cell = candidate.cells.get(key) or reference.cells[key]
            side = "both" if key in paired else ("candidate" if key in candidate.cells else "reference")
            table.write(f"{key}\t{cell['kind']}\t{side}\t{cell['name']}\n")
    print(f"partners: {len(paired)} cells paired by name, {len(new)} only in the candidate, "
          f"{len(gone)} only in the reference")


if __name__ == "__main__":
    main()
