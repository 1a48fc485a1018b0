# ============================================================================
# liberty_truncated.py
# Timing model cut off inside its cell
# ============================================================================

# Check: liberty
# View: mcdi_slow.lib
# Expected: syntax error

import sys

source, target = sys.argv[1:3]
text = open(source).read()
open(target, "w").write(text[:text.index('pin("out_valid")')])
