# ============================================================================
# spef_net_removed.py
# Parasitics without the first net
# ============================================================================

# Check: spef
# View: mcdi_slow.spef
# Expected: loaded nets without parasitics

import sys

source, target = sys.argv[1:3]
skipping = False
removed = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*D_NET") and not removed:
            skipping = True
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
            removed += 1
assert removed == 1
