#!/usr/bin/env python3
# ============================================================================
# check_gds.py
# Stream read back against the abstract's outline and pins
# ============================================================================

import re
import sys

import klayout.db as db

gds_path, lef_path, map_path, design = sys.argv[1:5]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

lef = open(lef_path).read()
macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\b", lef, re.M | re.S)
if not macro:
    sys.exit(f"check gds: no macro {design} in {lef_path}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
if not size:
    sys.exit(f"check gds: no SIZE for {design} in {lef_path}")
if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
    sys.exit(f"check gds: {design} has an origin other than 0 0")
width, height = float(size.group(1)), float(size.group(2))

pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1[ \t]*$", macro.group(1), re.M | re.S):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.append((layer, db.DBox(*map(float, words[1:5]))))
    if not shapes:
        sys.exit(f"check gds: pin {name} has no shape in {lef_path}")
    pins[name] = shapes
if not pins:
    sys.exit(f"check gds: no pin in {lef_path}")

# Label layer of each metal, from the stream's layer map
labels = {}
for line in open(map_path):
    words = line.split()
    if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
        labels[words[1][:-4]] = (int(words[2]), int(words[3]))

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(gds_path)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"check gds: top cells {tops}, expected exactly {design}")
top = layout.top_cell()

box = top.dbbox()
expected = db.DBox(0, 0, width, height)
if box != expected:
    faults.append(f"bounding box {box}, the abstract's outline is {expected}")

# Texts on each label layer, by name
texts = {}
for metal, (number, datatype) in labels.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        texts.setdefault(text.string, []).append((metal, text.trans.disp))

for name, shapes in sorted(pins.items()):
    found = texts.get(name, [])
    if not any(metal == layer and rect.contains(db.DPoint(point.x, point.y))
               for metal, point in found for layer, rect in shapes):
        where = ", ".join(sorted({layer for layer, _ in shapes}))
        faults.append(f"pin {name} has no label on {where} inside its shape")

for line in faults[:20]:
    print(f"FAULT {line}")
if faults:
    sys.exit(f"check gds: {len(faults)} faults in {gds_path}")
print(f"check gds: {gds_path}, top cell {design}, outline {width} x {height} um, "
      f"{len(pins)} pins of the abstract labelled on their layers")
