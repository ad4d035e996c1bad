"""Layout picture for the README from the boxes that layout_boxes.py writes: die, standard cells, macros and
overflowing gcells of global routing, if given."""

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1], sys.argv[2]

# BOXES BY KIND
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("rxfp")
layers = {"die": layout.layer(1, 0), "cell": layout.layer(2, 0), "macro": layout.layer(3, 0),
          "overflow": layout.layer(4, 0)}
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

# DRAW
# The drawing goes through a scratch file, so that nothing but the picture lands beside it.
scratch = tempfile.mkdtemp()
drawing = os.path.join(scratch, "layout.oas")
layout.write(drawing)
view = lay.LayoutView()
view.load_layout(drawing, True)
colours = {1: (0xf4f4f4, 0x000000), 2: (0x4a7fc1, 0x4a7fc1), 3: (0xd08a2e, 0x6b4410), 4: (0xd01818, 0xd01818)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    fill, frame = colours[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.set_layer_properties(node, properties)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 620)
os.remove(drawing)
os.rmdir(scratch)
