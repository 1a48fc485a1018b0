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


# 100 um short, whatever the outline
def short(match):
    return f"{match.group(1)}{float(match.group(2)) - 100:.3f}"


blockage, count = re.subn(r"(LAYER Metal4 ;\n\s+RECT \S+ \S+ )(\S+)", short, text[start:])
assert count == 1
open(target, "w").write(text[:start] + blockage)
