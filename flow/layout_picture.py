import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "straps": 0xe4e4ee,
    "cells": 0xcdbb8e,
    "macros": 0x8a8a8a,
    "M3": 0x30a050,
    "M4": 0xe08020,
    "M5": 0x9040b0,
    "M6": 0xc03030,
    "M7": 0x2050c0,
    "outlines": 0x303030,
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layer_properties")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--lef", nargs="+", default=[], help="LEF files with the outlines of the macros")
parser.add_argument("--straps", action="store_true", help="draw the supply straps faintly under the cells")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# LAYERS BY NAME
properties = lay.LayoutView()
properties.load_layer_props(args.layer_properties)
layers = {}
iterator = properties.begin_layers()
while not iterator.at_end():
    entry = iterator.current()
    found = re.search(r"\b(M\d|BOUNDARY) drawing", entry.name)
    index = layout.find_layer(entry.source_layer, entry.source_datatype)
    if found and index is not None:
        layers[found.group(1)] = index
    iterator.next()

# PICTURE LAYERS
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)


def draw(name, region):
    canvas.shapes(picture.layer(db.LayerInfo(name))).insert(region)


# CELLS
cells = top.begin_shapes_rec(layers["BOUNDARY"])
for physical in ("FILLER*", "TAPCELL*", "DECAP*"):
    cells.unselect_cells(physical)
draw("cells", db.Region(cells))

# MACROS
# The kit has no layout for the SRAM macros, so their cells are empty in the GDS and their
# outlines are read from the LEF.
outlines = {}
for lef_file in args.lef:
    lef = db.Layout()
    lef.read(lef_file)
    for cell in lef.each_cell():
        outlines[cell.name] = cell.dbbox()
macros = db.Region()
for instance in top.each_inst():
    if instance.cell.is_empty():
        if instance.cell.name not in outlines:
            sys.exit(f"no LEF outline for the empty cell {instance.cell.name}")
        macros.insert((instance.dcplx_trans * outlines[instance.cell.name]).to_itype(layout.dbu))
draw("macros", macros)

# WIRES AND STRAPS
# M1 lies inside the cells, and the M2 rails are as narrow as the M2 wires, so both are left out.
# Above them a supply strap is at least 0.12 um wide and a signal wire at most 0.034 um. Vias
# are cells of their own, but the supply via stacks also leave pads in the top cell, which lie
# inside a strap's outline.
strap_width = round(0.1 / layout.dbu)
wires = {}
straps = db.Region()
for name in sorted(layers):
    if name in ("BOUNDARY", "M1", "M2"):
        continue
    metal = db.Region(top.shapes(layers[name]))
    wide = metal.sized(-strap_width // 2).sized(strap_width // 2)
    wires[name] = metal - wide
    straps += wide
for name, region in wires.items():
    draw(name, region.not_inside(straps))
draw("straps", straps)

# OUTLINES
ring = round(2 * top.bbox().width() / args.width)
die = db.Region(top.bbox())
draw("outlines", (die - die.sized(-ring)) + (macros - macros.sized(-ring)))

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
order = (["straps"] if args.straps else []) + ["cells", "macros"] + [name for name in wires if name in COLORS] + ["outlines"]
for name in order:
    node = lay.LayerPropertiesNode()
    node.source = name
    node.frame_color = COLORS[name]
    node.fill_color = COLORS[name]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Lines are one pixel wide at three times the size, so dense wiring shades the cells below it
# instead of covering them.
height = round(args.width * top.bbox().height() / top.bbox().width())
view.save_image_with_options(args.png, args.width, height, linewidth=1, oversampling=3)
