# ============================================================================
# sdc_unknown_pin.py
# Constraints whose reference pin names no register
# ============================================================================

# Check: sdc
# View: mcdi_func.sdc
# Expected: not found

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"-reference_pin \[get_pins \{([^}]*)/CLK\}\]", r"-reference_pin [get_pins {\1_gone/CLK}]", text, count=1)
assert count == 1
open(target, "w").write(text)
