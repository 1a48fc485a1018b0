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

# A strap pitch past the north edge, whatever the outline
north = top.dbbox().top
top.shapes(layout.layer(8, 0)).insert(db.DBox(10, north + 75.6, 12, north + 76.46))
layout.write(target)
