# ============================================================================
# lef_supply_use.py
# Abstract with VSS declared as a power pin
# ============================================================================

# Check: lef
# View: mcdi.lef
# Expected: VSS is not USE GROUND

import sys

source, target = sys.argv[1:3]
text = open(source).read()
assert text.count("USE GROUND ;") == 1
open(target, "w").write(text.replace("USE GROUND ;", "USE POWER ;"))
