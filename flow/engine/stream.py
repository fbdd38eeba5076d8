# ==========================================================================
# stream.py : top GDS from the final DEF, tile and cell layouts
# ==========================================================================

import glob
import os
import sys

import pya

# Variables from klayout -rd: def_file, gds_file, platform, top, tile_lef,
# tile_gds, macros. An error is printed and ends the run with exit code 1,
# since KLayout drops the text of sys.exit and returns 0 for it.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# =================================================================== LEFs
# The LEF paths in the technology file count from the DEF's folder, so
# they are given in full here. Without them the vias are lost with only
# a warning.
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in macros.split()
         if os.path.exists(os.path.join(lef_dir, name + ".lef"))]
lefs += [os.path.abspath(tile_lef)]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print("stream: no cell %s in %s" % (top, def_file))
    sys.exit(1)

# ================================================================= cells
# Cells drawn from LEF are emptied and marked as ghosts, which a later
# read fills whatever its conflict mode. Cells that exist with content
# (the kit's cells once read, the vias made from the DEF) are then kept,
# so the tile's own copies of them are skipped.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds, merge)
layout.read(tile_gds, merge)

tile_name = os.path.splitext(os.path.basename(tile_lef))[0]
tile_cell = layout.cell(tile_name)
if tile_cell is None or tile_cell.is_empty():
    print("stream: no layout for %s in %s" % (tile_name, tile_gds))
    sys.exit(1)

for cell in layout.each_cell():
    cell.ghost_cell = False

# ================================================================== pins
# Port shapes come on the pin datatype (251) alone. They are copied to the
# drawing datatype, so that wires outside meet metal at every pin.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 251:
        continue
    pin_layer = layout.layer(info)
    metal_layer = layout.layer(pya.LayerInfo(info.layer, 0))
    for shape in top_cell.shapes(pin_layer).each():
        top_cell.shapes(metal_layer).insert(shape)
        copied += 1

# ================================================================ output
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(top_cell)

macro_names = set(macros.split())
missing = []
empty_macros = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if cell.name in macro_names:
            empty_macros += 1
        else:
            missing.append(cell.name)
if missing:
    print("stream: cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)

tiles = sum(1 for instance in stream_top.each_inst() if instance.cell.name == tile_name)
stream.write(gds_file)
print("stream: %d cells, %d tiles, %d memories without layout, %d pin shapes copied to drawing"
      % (stream.cells(), tiles, empty_macros, copied))
