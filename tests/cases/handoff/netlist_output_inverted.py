# ============================================================================
# netlist_output_inverted.py
# Netlist whose out_valid buffer inverts
# ============================================================================

# Check: netlist
# View: mcdi.v
# Expected: Verdict: NOT-EQUIVALENT

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^ sg13g2_buf_(\d+) (\S+) \(\.A\(([^)]*)\),\s*\.X\(out_valid\)\);",
                      r" sg13g2_inv_\1 \2 (.A(\3),\n    .Y(out_valid));", text, flags=re.M)
assert count == 1
open(target, "w").write(text)
