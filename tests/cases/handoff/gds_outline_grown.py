# ============================================================================
# gds_outline_grown.py
# Stream with Metal1 beyond the north edge
# ============================================================================

# Check: gds
# View: mcdi.gds
# Expected: bounding box

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
top.shapes(layout.layer(8, 0)).insert(db.DBox(10, 1750.14, 12, 1751.0))
layout.write(target)
