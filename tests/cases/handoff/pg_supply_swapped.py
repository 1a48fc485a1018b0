# ============================================================================
# pg_supply_swapped.py
# Supply netlist with one cell's VDD on VSS
# ============================================================================

# Check: pg
# View: mcdi_pg.v
# Expected: has VDD on VSS, not VDD

import sys

source, target = sys.argv[1:3]
text = open(source).read()
at = text.index(".VDD(VDD)", len(text) // 2)
open(target, "w").write(text[:at] + ".VDD(VSS)" + text[at + len(".VDD(VDD)"):])
