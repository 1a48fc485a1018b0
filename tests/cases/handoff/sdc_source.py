# ============================================================================
# sdc_source.py
# Constraints that read a file outside the hand-off
# ============================================================================

# Check: sdc
# View: mcdi_func.sdc
# Expected: is not a plain constraint

import sys

source, target = sys.argv[1:3]
text = open(source).read()
open(target, "w").write(text + "source /opt/signoff/sdc.tcl\n")
