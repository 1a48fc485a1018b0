# ============================================================================
# lef_chip_layer.py
# Abstract that blocks the chip's TopMetal2
# ============================================================================

# Check: lef
# View: mcdi.lef
# Expected: obstruction on TopMetal2

import sys

source, target = sys.argv[1:3]
text = open(source).read()
obstruction = "    LAYER TopMetal2 ;\n      RECT 100.000 100.000 200.000 200.000 ;\n  END\nEND mcdi\n"
assert text.count("  END\nEND mcdi\n") == 1
open(target, "w").write(text.replace("  END\nEND mcdi\n", obstruction))
