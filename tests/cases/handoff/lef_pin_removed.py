# ============================================================================
# lef_pin_removed.py
# Abstract without one through-bus input pin
# ============================================================================

# Check: lef
# View: mcdi.lef
# Expected: xbus_in_data[7] is in the timing model and not in the abstract

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, count = re.subn(r"^  PIN xbus_in_data\[7\]\n.*?^  END xbus_in_data\[7\]\n", "", text, flags=re.M | re.S)
assert count == 1
open(target, "w").write(text)
