# ============================================================================
# gds_top_cell.py
# Stream with the top cell renamed
# ============================================================================

# Check: gds
# View: mcdi.gds
# Expected: expected exactly mcdi

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
layout.top_cell().name = "mcdi_top"
layout.write(target)
