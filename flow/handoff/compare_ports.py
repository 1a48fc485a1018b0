#!/usr/bin/env python3
# ============================================================================
# compare_ports.py
# Port slack through the timing model against the flat block
# ============================================================================

import sys

model_path, flat_path, corner, bound_ps = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])


def slacks(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"compare ports: {path} line {number} is not 'port setup hold'")
        table[fields[0]] = dict(zip(("setup", "hold"), fields[1:]))
    if not table:
        sys.exit(f"compare ports: no port in {path}")
    return table


model = slacks(model_path)
flat = slacks(flat_path)

# Ports of the top's own registers are not the block's
missing = sorted(name for name in flat if name not in model)
if missing:
    sys.exit(f"compare ports: {len(missing)} ports of the block not timed on the top, first {missing[0]}")

faults = []
worst = None
compared = 0
for name, checks in sorted(flat.items()):
    for check, flat_value in checks.items():
        model_value = model[name][check]
        if "none" in (flat_value, model_value):
            if flat_value != model_value:
                faults.append(f"{name} {check}: {model_value} through the model, {flat_value} flat")
            continue
        difference = float(model_value) - float(flat_value)
        compared += 1
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, name, check, float(model_value), float(flat_value))
        if abs(difference) * 1000.0 > bound_ps:
            faults.append(f"{name} {check}: {float(model_value):.4f} ns through the model, "
                          f"{float(flat_value):.4f} ns flat")

if worst is None:
    sys.exit(f"compare ports: no port slack at the {corner} corner")

difference, name, check, model_value, flat_value = worst
print(f"compare ports {corner}: {compared} slacks of {len(flat)} ports, largest difference "
      f"{difference * 1000.0:+.1f} ps at {name} ({check}, {model_value:.4f} ns through the model, "
      f"{flat_value:.4f} ns flat), bound {bound_ps:.0f} ps")
for fault in faults[:20]:
    print(f"FAULT {fault}")
if faults:
    sys.exit(f"compare ports {corner}: {len(faults)} slacks differ beyond {bound_ps:.0f} ps or in whether they are timed")
