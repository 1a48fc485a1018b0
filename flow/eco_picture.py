# ============================================================================
# eco_picture.py
# Picture of the ECO's layout with the spare islands marked
# ============================================================================

# Run by the layout viewer's Python. Only the die, the SRAMs and the marks
# are drawn, since the routing at this scale would cover the frames: each
# spare island, and the changed logic with the revision cells, get a frame
# on a layer of their own.

import os
import re

import klayout.db as db
import klayout.lay as lay

gds_file = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ["PICTURE_WIDTH"])

# Cell widths from the abstracts, and the placed cells from the DEF
sizes = {}
for lef in lef_files:
    for block in open(lef).read().split("\nMACRO ")[1:]:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", block, re.M)
        if size:
            sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
islands = {}
changed = []
srams = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
    if master.startswith("RM_"):
        x0, y0 = int(x) / scale, int(y) / scale
        srams.append(db.DBox(x0, y0, x0 + sizes[master][0], y0 + sizes[master][1]))
        continue
    island = re.match(r"spare_(\d+)_", name)
    if not (island or name.startswith(("eco_", "u_reg_file.g_revision", "spare_revision_"))):
        continue
    x0, y0 = int(x) / scale, int(y) / scale
    box = (x0, y0, x0 + sizes[master][0], y0 + sizes[master][1])
    if island:
        islands.setdefault(island.group(1), []).append(box)
    else:
        changed.append(box)
if not islands or not changed:
    raise SystemExit("eco-picture: no spare islands or no changed cells in the DEF")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
island_layer = layout.layer(db.LayerInfo(1000, 0, "spare islands"))
changed_layer = layout.layer(db.LayerInfo(1001, 0, "changed logic"))
sram_layer = layout.layer(db.LayerInfo(1002, 0, "SRAMs"))
die_layer = layout.layer(db.LayerInfo(1003, 0, "die"))
for box in srams:
    top.shapes(sram_layer).insert(box)
die = top.dbbox()


def frame(layer, boxes, margin):
    left = min(box[0] for box in boxes) - margin
    bottom = min(box[1] for box in boxes) - margin
    right = max(box[2] for box in boxes) + margin
    upper = max(box[3] for box in boxes) + margin
    outer = db.DBox(left, bottom, right, upper)
    inner = db.DBox(left + 4, bottom + 4, right - 4, upper - 4)
    region = db.Region(outer.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
    top.shapes(layer).insert(region)


for boxes in islands.values():
    frame(island_layer, boxes, 12)
frame(changed_layer, changed, 12)
frame(die_layer, [(die.left + 4, die.bottom + 4, die.right - 4, die.top - 4)], 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if layer_index == island_layer:
        node.fill_color = node.frame_color = 0xd01010
        node.dither_pattern = 0
    elif layer_index == changed_layer:
        node.fill_color = node.frame_color = 0x1040d0
        node.dither_pattern = 0
    elif layer_index == sram_layer:
        node.fill_color = node.frame_color = 0xb0b0b0
        node.dither_pattern = 0
    elif layer_index == die_layer:
        node.fill_color = node.frame_color = 0x606060
        node.dither_pattern = 0
    else:
        continue
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(png_file, width, int(width * die.height() / die.width()))
print(f"eco-picture: {png_file}, {len(islands)} islands and the changed logic marked")
