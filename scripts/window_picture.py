"""Picture of the cells of a window by kind (arguments: CELLS.txt PNG), from window_cells.tcl"""

import sys

import klayout.db as db
import klayout.lay as lay

cells_file, png_file = sys.argv[1], sys.argv[2]

styles = [
    ("sram", 0xc06000, 0),
    ("tap", 0x404080, 0),
    ("logic", 0xb0c4f0, 0),
    ("fenced", 0x50a050, 0),
    ("repair", 0xe0a0e0, 0),
    ("clock", 0xe02020, 0),
    ("fence", 0x000000, 1),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("window")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(styles)}

window = None
with open(cells_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "window":
            window = db.DBox(*[float(word) for word in words[1:5]])
            continue
        if words[0] not in layers or len(words) != 5:
            raise SystemExit(f"unparsed line in {cells_file}: {line.strip()}")
        box = db.DBox(*[float(word) for word in words[1:5]])
        if words[0] == "fence":
            # outline only
            for edge in db.DPolygon(box).each_edge():
                top.shapes(layers["fence"]).insert(db.DPath([edge.p1, edge.p2], 0.08))
        else:
            top.shapes(layers[words[0]]).insert(box & window)
if window is None:
    raise SystemExit(f"no window line in {cells_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for (name, color, pattern) in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[name] + 1}/0@1"
    node.fill_color = color
    node.frame_color = 0x303030 if name != "fence" else color
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(window)
width = 1200
height = int(width * window.height() / window.width())
view.save_image(png_file, width, height)
