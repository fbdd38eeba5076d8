# ==========================================================================
# stream.py : tile GDS from the final DEF and the cell layouts
# ==========================================================================

import glob
import os
import sys

import pya

# Variables from klayout -rd: def_file, gds_file, platform, macros. An
# error is printed and ends the run with exit code 1, since KLayout
# drops the text of sys.exit and returns 0 for it.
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
lefs += [os.path.join(lef_dir, name + ".lef") for name in macros.split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("ann_tile")
if top is None:
    print("stream: no cell ann_tile in " + def_file)
    sys.exit(1)

# ================================================================= cells
# Cells drawn from LEF are emptied and filled again from the kit's GDS.
# Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# ================================================================== pins
# Port shapes come on the pin datatype (251) alone. They are copied to the
# drawing datatype, so that the top's wires meet metal at every pin.
copied = 0
for info in layout.layer_infos():
    if info.datatype != 251:
        continue
    pin_layer = layout.layer(info)
    metal_layer = layout.layer(pya.LayerInfo(info.layer, 0))
    for shape in top.shapes(pin_layer).each():
        top.shapes(metal_layer).insert(shape)
        copied += 1

# ================================================================ output
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell("ann_tile")
stream_top.copy_tree(top)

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

stream.write(gds_file)
print("stream: %d cells, %d memories without layout, %d pin shapes copied to drawing"
      % (stream.cells(), empty_macros, copied))
