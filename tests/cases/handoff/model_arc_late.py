# ============================================================================
# model_arc_late.py
# Timing model with out_valid 30 ps late
# ============================================================================

# Check: model
# View: mcdi_slow.lib
# Expected: FAULT out_valid setup

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('pin("out_valid")')
end = text.index("\n    pin(", start)


def later(table):
    values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + 0.03:g}", table.group(2))
    return table.group(1) + values


group = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)", later, text[start:end])
assert group != text[start:end]
open(target, "w").write(text[:start] + group + text[end:])
