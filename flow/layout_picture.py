# Renders a GDS with the platform's layer colors as a PNG, routing layers and macro outlines only.
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
shown = re.compile(r"\bM[2-7] drawing")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.max_hier()

# LAYERS
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = bool(shown.search(node.name))
    iterator.next()

view.zoom_fit()
view.save_image(png_file, 1200, 930)
