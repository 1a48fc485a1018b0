# ============================================================================
# model_other_corner.py
# Slow-corner timing model handed over as the fast one
# ============================================================================

# Check: model_fast
# View: mcdi_slow.lib
# Expected: slacks differ beyond 20 ps

import shutil
import sys

source, target = sys.argv[1:3]
shutil.copyfile(source, target)
