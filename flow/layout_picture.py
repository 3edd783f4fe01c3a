# Renders the signal layers M3 to M7 of a GDS as a PNG. M2 is left out, since its rails fill the rows at this scale.
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
colors = {"M3": 0x30a050, "M4": 0xe08020, "M5": 0x9040b0, "M6": 0xc03030, "M7": 0x404040}
layer_name = re.compile(r"\b(M[3-7]) drawing")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.max_hier()

# LAYERS
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    match = layer_name.search(node.name)
    node.visible = bool(match)
    if match:
        node.frame_color = colors[match.group(1)]
        node.fill_color = colors[match.group(1)]
        node.dither_pattern = 0
    iterator.next()

view.zoom_fit()
view.save_image(png_file, width, round(width * 930 / 1200))
