# ============================================================================
# metal_picture.py
# Picture of the area of a metal-only edit
# ============================================================================

# Run by the layout viewer's Python. Each metal and via layer of the window
# is compared between the start and the edited stream: shapes that the edit
# adds are drawn in blue, shapes that it removes in red, and the unchanged
# Metal1 to Metal4 in grey. The cells that the edit names are framed.

import os
import re

import klayout.db as db
import klayout.lay as lay

start_gds = os.environ["PICTURE_START_GDS"]
edited_gds = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
lef_files = os.environ["PICTURE_LEFS"].split()
cells = os.environ["PICTURE_CELLS"].split()
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ["PICTURE_WIDTH"])
margin = 12.0

# Metal and via layers of the stream, by GDS layer number
LAYERS = {"Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
          "Via4": 66, "Metal5": 67}
GREY = {"Metal1": 0xececec, "Metal2": 0xe0e0e0, "Metal3": 0xd4d4d4, "Metal4": 0xc0c0c0}

# Places of the named cells
sizes = {}
for lef in lef_files:
    for block in open(lef).read().split("\nMACRO ")[1:]:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", block, re.M)
        if size:
            sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
text = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) \+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
    if name.replace("\\", "") in cells:
        x0, y0 = int(x) / scale, int(y) / scale
        boxes.append(db.DBox(x0, y0, x0 + sizes[master][0], y0 + sizes[master][1]))
if len(boxes) != len(set(cells)):
    raise SystemExit(f"metal-picture: found {len(boxes)} of the {len(set(cells))} cells in the DEF")
window = db.DBox()
for box in boxes:
    window += box
window = window.enlarged(margin, margin)

start = db.Layout()
start.read(start_gds)
edited = db.Layout()
edited.read(edited_gds)


def window_region(layout, number):
    layer = layout.find_layer(number, 0)
    if layer is None:
        return db.Region()
    area = window.to_itype(layout.dbu)
    region = db.Region(layout.top_cell().begin_shapes_rec_touching(layer, area))
    return region & db.Region(area)


picture = db.Layout()
picture.dbu = edited.dbu
top = picture.create_cell("edit")
added_layer = picture.layer(db.LayerInfo(1000, 0))
removed_layer = picture.layer(db.LayerInfo(1001, 0))
cell_layer = picture.layer(db.LayerInfo(1002, 0))
grey_layers = {}
changes = {}
for name, number in LAYERS.items():
    before = window_region(start, number)
    after = window_region(edited, number)
    added = after - before
    removed = before - after
    changes[name] = (added.count(), removed.count())
    top.shapes(added_layer).insert(added)
    top.shapes(removed_layer).insert(removed)
    if name in GREY:
        grey_layers[name] = picture.layer(db.LayerInfo(number, 0))
        top.shapes(grey_layers[name]).insert(after & before)
for box in boxes:
    outer = db.Region(box.to_itype(picture.dbu))
    top.shapes(cell_layer).insert(outer - outer.sized(-300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
order = [(grey_layers[name], GREY[name], 0) for name in GREY] + \
        [(cell_layer, 0x303030, 0), (removed_layer, 0xd01010, 0), (added_layer, 0x1040d0, 0)]
for layer_index, color, pattern in order:
    info = picture.get_info(layer_index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = node.frame_color = color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_box(window)
view.save_image(png_file, width, int(width * window.height() / window.width()))
summary = ", ".join(f"{name} +{added}/-{removed}" for name, (added, removed) in changes.items() if added or removed)
print(f"metal-picture: {png_file}, window {window.width():.0f} x {window.height():.0f} um, shapes {summary}")
