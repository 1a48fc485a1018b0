# ============================================================================
# metal_masks.py
# Layers of two streams that differ, over the whole die
# ============================================================================

# Run by the layout viewer's Python. Every layer of either stream is merged
# and compared by exclusive or, in tiles, and the report gives each layer
# with its area of difference. A layer that differs nowhere is a mask that
# the change leaves as it is. A layer that differs and is not among the
# allowed ones fails the comparison.

import os
import sys

import klayout.db as db

start_gds = os.environ["MASKS_START_GDS"]
edited_gds = os.environ["MASKS_GDS"]
report_file = os.environ["MASKS_REPORT"]
threads = int(os.environ.get("MASKS_THREADS", "4"))
allowed = os.environ.get("MASKS_ALLOWED", "").split()

start = db.Layout()
start.read(start_gds)
edited = db.Layout()
edited.read(edited_gds)
if start.top_cell().name != edited.top_cell().name:
    sys.exit(f"metal-masks: top cells {start.top_cell().name} and {edited.top_cell().name} differ")

layers = sorted({(info.layer, info.datatype) for layout in (start, edited)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
if not layers:
    sys.exit("metal-masks: no layers in the streams")

rows = []
for number, datatype in layers:
    regions = []
    for layout in (start, edited):
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(db.Region())
            continue
        processor = db.TilingProcessor()
        processor.input("shapes", layout, layout.top_cell().cell_index(), index)
        processor.tile_size(200.0, 200.0)
        processor.threads = threads
        merged = db.Region()
        processor.output("merged", merged)
        processor.queue("_output(merged, shapes.merged)")
        processor.execute(f"merge {number}/{datatype}")
        regions.append(merged)
    difference = regions[0] ^ regions[1]
    area = difference.area() * edited.dbu * edited.dbu
    rows.append((number, datatype, difference.count(), area))

with open(report_file, "w") as report:
    report.write(f"# metal-masks: {start_gds} against {edited_gds}\n")
    report.write(f"{'layer':>9s} {'shapes':>8s} {'area (um2)':>12s}\n")
    for number, datatype, count, area in rows:
        report.write(f"{number:>5d}/{datatype:<3d} {count:8d} {area:12.3f}\n")
changed = [f"{number}/{datatype}" for number, datatype, count, area in rows if count]
print(f"metal-masks: {len(rows)} layers compared, {len(changed)} differ: {' '.join(changed) or 'none'}")
unexpected = [layer for layer in changed if layer not in allowed]
if unexpected:
    sys.exit(f"metal-masks: FAIL, layers beyond {' '.join(allowed) or 'none'} differ: {' '.join(unexpected)}")
print(f"metal-masks: PASS, only layers among {' '.join(allowed)} differ")
