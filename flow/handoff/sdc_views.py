#!/usr/bin/env python3
# ============================================================================
# sdc_views.py
# Hand-off, model and port-check forms of a written SDC
# ============================================================================

import re
import sys

form, written, target = sys.argv[1:4]

# Commands with their continuation lines joined
commands = []
for line in open(written).read().splitlines():
    if commands and commands[-1].endswith("\\"):
        commands[-1] = commands[-1][:-1] + " " + line.strip()
    else:
        commands.append(line)

if not any(line.startswith("create_clock") for line in commands):
    sys.exit(f"sdc_views: no clock in {written}")

# The driver is named without its library, so that each corner's own cell
# drives the inputs.
lines = [re.sub(r" -library \S+", "", line) if line.startswith("set_driving_cell") else line
         for line in commands]
dropped = 0

# The timing model adds the driver into every arc, so its constraints have
# none
if form in ("model", "ports"):
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    dropped += len(lines) - len(kept)
    lines = kept

# The port check times the model and the flat block alike from the clock
# ports. Reference pins, the design name and exceptions on inner cells have
# no counterpart outside the block, so both sides leave them out.
if form == "ports":
    kept = []
    for line in lines:
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if "get_pins" in line or "get_cells" in line or line.startswith("current_design"):
            continue
        kept.append(line)
    dropped += len(lines) - len(kept)
    lines = kept
elif form != "handoff" and form != "model":
    sys.exit(f"sdc_views: unknown form {form}")

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"sdc_views: {target}, {form} form, {len(lines)} lines, {dropped} left out")
