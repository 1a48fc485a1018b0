#!/usr/bin/env python3
# ============================================================================
# check_pg_netlist.py
# Supply netlist against the plain netlist and cell supplies
# ============================================================================

import re
import sys

supply_path, plain_path, design = sys.argv[1:4]
lef_paths = sys.argv[4:]

# Supply pins of each cell and SRAM, as their abstracts give them
supplies = {}
for path in lef_paths:
    text = open(path).read()
    for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
        for pin, use in re.findall(r"^\s*PIN (\S+)\n(?:(?!^\s*END).)*?USE (POWER|GROUND)", body, re.M | re.S):
            supplies.setdefault(master, {})[pin] = use
if not supplies:
    sys.exit("check pg netlist: no supply pin in the abstracts")

rails = {"POWER": "VDD", "GROUND": "VSS"}


def instances(path):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"check pg netlist: no module {design} in {path}")
    found = {}
    ports = set()
    for statement in module.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.add((words[0], words[-1]))
            continue
        if words[0] not in supplies:
            continue
        # Pins are read after the instance name, which may hold dots
        connections = statement.split(None, 2)[2] if len(words) > 2 else ""
        pins = dict(re.findall(r"\.\s*(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        found[words[1]] = (words[0], {pin.lstrip("\\"): net for pin, net in pins.items()})
    return found, ports


supply_cells, supply_ports = instances(supply_path)
plain_cells, plain_ports = instances(plain_path)

faults = []
if set(supply_cells) != set(plain_cells):
    extra = sorted(set(supply_cells) ^ set(plain_cells))
    faults.append(f"{len(extra)} instances in only one netlist, first {extra[0]}")
if supply_ports - plain_ports != {("inout", "VDD"), ("inout", "VSS")} or plain_ports - supply_ports:
    faults.append(f"ports differ beyond VDD and VSS: {sorted(supply_ports ^ plain_ports)[:4]}")

for name, (master, pins) in sorted(supply_cells.items()):
    plain_master, plain_pins = plain_cells.get(name, (master, {}))
    if plain_master != master:
        faults.append(f"{name} is {master}, and {plain_master} in the plain netlist")
    for pin, use in supplies[master].items():
        if pins.get(pin) != rails[use]:
            faults.append(f"{name} ({master}) has {pin} on {pins.get(pin, 'nothing')}, not {rails[use]}")
    signals = {pin: net for pin, net in pins.items() if pin not in supplies[master]}
    if name in plain_cells and signals != plain_pins:
        faults.append(f"{name} connects its signal pins otherwise than in the plain netlist")

for line in faults[:20]:
    print(f"FAULT {line}")
if faults:
    sys.exit(f"check pg netlist: {len(faults)} faults in {supply_path}")
print(f"check pg netlist: {supply_path}, {len(supply_cells)} instances as in {plain_path}, "
      f"every supply pin on VDD or VSS")
