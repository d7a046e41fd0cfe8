# ==============================================================================
#  layout_picture.py : small PNG of a placed or routed level
# ==============================================================================
#
#  $PYTHON_EXE scripts/layout_picture.py BOXES.txt OUT.png

import sys

import klayout.db as db
import klayout.lay as lay

boxes, out = sys.argv[1], sys.argv[2]

# Drawing order and colours, back to front
styles = [
    ("die", 0xffffff, 0x000000, 1),
    ("blockage", 0xd0d0d0, 0x808080, 0),
    ("cell", 0x7fa7d0, 0x7fa7d0, 0),
    ("tap", 0x7fa7d0, 0x7fa7d0, 0),
    ("macro", 0xe0a040, 0x905010, 0),
    ("pin", 0xd02020, 0xd02020, 0),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(styles)}
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*(int(value) for value in corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("TOP").cell_index(), index)
for name, fill, frame, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{styles.index((name, fill, frame, dither)) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 640, 640)
