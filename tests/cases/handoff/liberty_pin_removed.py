# ============================================================================
# liberty_pin_removed.py
# Timing model without the output stream's first flag
# ============================================================================

# Check: liberty
# View: mcdi_slow.lib
# Expected: out_first is in the abstract and not in the timing model

import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('pin("out_first")')
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(target, "w").write(text[:start] + text[end + 1:])
