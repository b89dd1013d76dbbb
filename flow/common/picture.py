import sys

import klayout.db as db
import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
box = top.dbbox()

# CELLS AND MACROS
# At a few microns a pixel the cells' own shapes are noise, so every placed
# cell is drawn as its outline box: standard cells in grey, SRAMs and the
# slices in colour. Fill and tap cells are left out, so that the rows show
# where logic is placed.
picture = db.Layout()
picture.dbu = layout.dbu
frame = picture.create_cell(top.name)
cells = picture.layer(1, 0)
srams = picture.layer(2, 0)
slices = picture.layer(3, 0)
counts = {"cells": 0, "SRAMs": 0, "slices": 0}
instances = top.begin_instances_rec()
instances.unselect_cells("RM_IHPSG13_*")
instances.unselect_cells("sg13g2_*")
while not instances.at_end():
    cell = layout.cell(instances.inst_cell().cell_index())
    name = cell.name
    placed = cell.bbox().transformed(instances.trans() * instances.inst_trans())
    if name.startswith("RM_IHPSG13_"):
        frame.shapes(srams).insert(placed)
        counts["SRAMs"] += 1
    elif name == "lrc_slice":
        frame.shapes(slices).insert(placed)
        counts["slices"] += 1
    elif name.startswith("sg13g2_"):
        if not name.startswith(("sg13g2_fill_", "sg13g2_decap_", "sg13g2_tap")):
            frame.shapes(cells).insert(placed)
            counts["cells"] += 1
    instances.next()

# UPPER METALS
# Metal5, TopMetal1 and TopMetal2 of the whole level, SRAMs included, as
# (layer, datatype, colour, dither pattern). They are dotted, so that the
# cells under them stay visible.
METALS = [(67, 0, "#2f5fd8", 2), (126, 0, "#f0a020", 2), (134, 0, "#d01838", 2)]
for layer, datatype, color, dither in METALS:
    source = layout.find_layer(layer, datatype)
    if source is not None:
        frame.shapes(picture.layer(layer, datatype)).insert(db.Region(top.begin_shapes_rec(source)))

# DRAWING
# Later layers are drawn over earlier ones: (layer, datatype, colour,
# dither pattern, frame width)
STYLES = [
    (1, 0, "#8a8a8a", 0, 0),
    (2, 0, "#2e9e6e", 0, 1),
    (3, 0, "#6a3fb0", 1, 2),
] + [(layer, datatype, color, dither, 0) for layer, datatype, color, dither in METALS]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for layer, datatype, color, dither, line in STYLES:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

height = round(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 1, 0, box, False)
print(f"{png}: {width} x {height} pixels for {box.width():.1f} x {box.height():.1f} um, "
      + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
