# ============================================================================
# lef_pin_layer.py
# Abstract with a south pin on a horizontal layer
# ============================================================================

# Check: lef
# View: mcdi.lef
# Expected: out_valid is on Metal3, which is no vertical signal layer

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"^  PIN out_valid\n.*?^  END out_valid\n", text, re.M | re.S)
moved = re.sub(r"LAYER Metal[24] ;\n(\s+RECT)", r"LAYER Metal3 ;\n\1", pin.group(0))
assert moved != pin.group(0)
open(target, "w").write(text[:pin.start()] + moved + text[pin.end():])
