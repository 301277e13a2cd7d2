"""Layout picture of a routed GDS (arguments: GDS PNG TOP_METAL)"""

import sys

import klayout.lay as lay

gds_file, png_file, top_metal = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Metals M2 and up, by the kit's GDS layer numbers
metals = [(2, 20, 0x4060ff), (3, 30, 0x30b030), (4, 40, 0xff4040), (5, 50, 0xc0a000),
          (6, 60, 0xa040ff), (7, 70, 0x00c0c0)]

view = lay.LayoutView()
index = view.load_layout(gds_file, True)
view.clear_layers()
for number, layer, color in metals:
    if number > top_metal:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

box = view.cellview(index).layout().top_cell().bbox()
view.save_image(png_file, 1600, round(1600 * box.height() / box.width()))
