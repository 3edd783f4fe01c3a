# Renders the boxes that flow/picture_boxes.tcl wrote as a PNG with KLayout.
import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "flop"), start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
colors = {"die": (0x000000, 0xffffff), "macro": (0x404040, 0x808080), "cell": (0x4a7fc0, 0x4a7fc0), "flop": (0xd07020, 0xd07020)}
for kind in ("die", "macro", "cell", "flop"):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(kind) + 1}/0"
    frame, fill = colors[kind]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 900, 720)
