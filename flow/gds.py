#!/usr/bin/env python3
# ============================================================================
# gds.py
# Stream of the routed block with the kit's layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

env = os.environ
def_file = env["GDS_DEF"]
output = env["GDS_OUTPUT"]
cell_layouts = env["GDS_CELL_LAYOUTS"].split()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = env["GDS_LAYER_MAP"]
config.lef_files = [env["TECH_LEF"], env["STDCELL_LEF"], env["SRAM_LEF"]]
config.read_lef_with_def = False

# Every cell and SRAM is taken from the kit's own layout by name, never from
# its LEF abstract
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts

# Block pins as pin shapes with their labels, as the layer map places them
config.produce_pins = True
config.produce_labels = True

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds: {len(tops)} top cells in the stream, expected one")
top = tops[0]

# Each placed master must bring shapes of its own from the kit's layouts
library_cells = set()
for path in cell_layouts:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# Masters are the LEF macros; the vias of the routing are cells of their own
macros = set()
for path in (env["STDCELL_LEF"], env["SRAM_LEF"]):
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

masters = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros:
        masters[name] = masters.get(name, 0) + 1
if not masters:
    sys.exit("gds: no placed cell found in the stream")

missing = sorted(name for name in masters if name not in library_cells)
empty = sorted(name for name in masters if layout.cell(name).is_empty())
if missing or empty:
    sys.exit(f"gds: masters without a kit layout: {missing[:5]}, empty cells: {empty[:5]}")

# No write times in the library and structure records, so that two builds
# of one layout give the same stream byte for byte
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)

instances = sum(masters.values())
print(f"gds: {output}, top cell {top.name}, {instances} instances of {len(masters)} masters, "
      f"all from the kit's layouts")
