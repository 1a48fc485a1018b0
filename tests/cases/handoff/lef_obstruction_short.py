# ============================================================================
# lef_obstruction_short.py
# Abstract whose Metal4 blockage stops short of the east edge
# ============================================================================

# Check: lef
# View: mcdi.lef
# Expected: no obstruction over the outline on Metal4

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\n  OBS\n")
blockage, count = re.subn(r"(LAYER Metal4 ;\n\s+RECT \S+ \S+ )\S+", r"\g<1>2000.000", text[start:])
assert count == 1
open(target, "w").write(text[:start] + blockage)
