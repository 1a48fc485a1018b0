# ============================================================================
# gds_label_removed.py
# Stream without the label of one east pin
# ============================================================================

# Check: gds
# View: mcdi.gds
# Expected: pin xbus_out_data[5] has no label

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text_string == "xbus_out_data[5]":
            top.shapes(index).erase(shape)
            removed += 1
assert removed == 1
layout.write(target)
