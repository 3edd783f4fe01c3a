# Renders the boxes that flow/picture_boxes.tcl wrote as a PNG with KLayout.
import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# UNITS
# Legend order, west to east along the data flow, then the shared units. Buffers and the clock
# tree stay grey, whichever unit their nets lead to.
UNITS = [
    ("pixel_in", "pixel input", 0x8c564b),
    ("filter", "filter", 0x1f77b4),
    ("seq", "sequencer", 0x17becf),
    ("push", "push", 0x2ca02c),
    ("pull", "pull", 0xbcbd22),
    ("backproj", "back-projection", 0xff7f0e),
    ("normal", "normal", 0xd62728),
    ("map_out", "output", 0xe377c2),
    ("regs", "registers, bridge", 0x9467bd),
    ("mbist", "MBIST", 0x393b79),
    ("collars", "collars", 0x637939),
    ("other", "resets, scan gates", 0x000000),
    ("buffers", "buffers, clock tree", 0xb0b0b0),
]
LARGEST_NET = 32  # nets with more cells than this (enables, resets) carry no unit

NAMED_UNITS = [
    (r"^u_\w+_collar\.", "collars"),
    (r"^u_(pixel_in|filter|seq|push|pull|backproj|normal|map_out|regs|mbist)\.", None),
    (r"^u_reg_bridge\.", "regs"),
    (r"^(u_core_reset_sync|u_ctl_reset_sync)\.|^scan_(out_gate|lockup)", "other"),
    (r"^(clkbuf|clkload|clone|hold|input|output|place|wire|rebuffer|split|load_slew|max_length)", "buffers"),
]


def named_unit(name):
    for pattern, unit in NAMED_UNITS:
        found = re.match(pattern, name)
        if found:
            return unit or found.group(1)
    return None


def read_boxes(path):
    die, cells, macros = None, [], []
    with open(path) as boxes:
        for line in boxes:
            kind, *fields = line.split()
            box = tuple(map(int, fields[:4]))
            if kind == "die":
                die = box
            elif kind == "macro":
                macros.append((box, fields[4]))
            else:
                cells.append((kind, box, fields[4] if len(fields) > 4 else "", [int(net) for net in fields[5:]]))
    return die, cells, macros


# An unnamed cell takes the unit that most of its neighbors on small nets hold, wave by wave
# outwards from the named registers, so logic between two units goes to the nearer one.
def assign_units(cells):
    units = [named_unit(name) for _, _, name, _ in cells]
    members = defaultdict(list)
    for index, (_, _, _, nets) in enumerate(cells):
        for net in nets:
            members[net].append(index)
    neighbors = defaultdict(list)
    for net_cells in members.values():
        if 2 <= len(net_cells) <= LARGEST_NET:
            for index in net_cells:
                neighbors[index].extend(other for other in net_cells if other != index)
    labels = [unit if unit not in (None, "buffers") else None for unit in units]
    frontier = [index for index, label in enumerate(labels) if label]
    while frontier:
        candidates = {other for index in frontier for other in neighbors[index] if labels[other] is None}
        votes = {index: Counter(labels[other] for other in neighbors[index] if labels[other]) for index in candidates}
        for index, counter in votes.items():
            labels[index] = max(sorted(counter), key=counter.get)
        frontier = list(votes)
    return [("buffers" if unit == "buffers" else label or "other") for unit, label in zip(units, labels)]


def placed(boxes_file, png_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "cell", "flop"), start=1)}
    die, cells, macros = read_boxes(boxes_file)
    top.shapes(layers["die"]).insert(db.Box(*die))
    for box, _ in macros:
        top.shapes(layers["macro"]).insert(db.Box(*box))
    for kind, box, _, _ in cells:
        top.shapes(layers[kind]).insert(db.Box(*box))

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


# MACRO LABELS
# u_l0_bank_3.u_macro reads l0_bank 3, u_ray_col.u_macro reads ray_col.
def macro_label(name):
    found = re.match(r"^u_(\w+?)(?:_(\d+))?\.", name)
    return f"{found.group(1)} {found.group(2)}" if found and found.group(2) else (found.group(1) if found else name)


def by_units(boxes_file, png_file, table_file, source, target):
    die, cells, macros = read_boxes(boxes_file)
    units = assign_units(cells)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    kinds = ["die", "macro", "text"] + [unit for unit, _, _ in UNITS]
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, start=1)}

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    top.shapes(layers["die"]).insert(db.Box(*die))
    for (kind, box, _, _), unit in zip(cells, units):
        top.shapes(layers[unit]).insert(db.Box(*box))

    # A label runs along a tall macro and across a squat one, sized to fit it, but never below
    # about eight pixels, so the labels of the small macros reach past their edges.
    for box, name in macros:
        x0, y0, x1, y1 = box
        top.shapes(layers["macro"]).insert(db.Box(*box))
        label = macro_label(name)
        along, across = max(x1 - x0, y1 - y0), min(x1 - x0, y1 - y0)
        orientation = db.Trans.R90 if y1 - y0 > 1.5 * (x1 - x0) else db.Trans.R0
        text = db.Text(label, db.Trans(orientation, (x0 + x1) // 2, (y0 + y1) // 2))
        text.size = int(max(min(across * 0.4, along * 0.9 / (0.8 * len(label))), die_height / 70))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)

    # LEGEND
    step = die_height // (len(UNITS) + 3)
    left = die[2] + die_width // 30
    for row, title in enumerate(("Placed cells by unit", source, target)):
        text = db.Text(title, db.Trans(left, die[3] - row * step * 3 // 5))
        text.size = step * 2 // 5 if row == 0 else step * 3 // 10
        text.valign = db.VAlign.VAlignTop
        top.shapes(layers["text"]).insert(text)
    for row, (unit, label, _) in enumerate(UNITS, start=1):
        y = die[3] - step * 13 // 10 - row * step
        top.shapes(layers[unit]).insert(db.Box(left, y - step * 3 // 10, left + step * 3 // 5, y + step * 3 // 10))
        text = db.Text(label, db.Trans(left + step, y))
        text.size = step * 2 // 5
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)

    # The layers that KLayout adds by default are cleared, so that only these colors show. Later
    # layers are drawn on top, so the labels come last.
    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                       "apply-text-trans": "true", "text-font": "2", "text-color": "#000000"}.items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colors = {"die": (0x000000, 0xffffff, 1), "macro": (0x202020, 0xe8e8e8, 0)}
    for unit, _, color in UNITS:
        colors[unit] = (color, color, 0)
    colors["text"] = (0x000000, 0x000000, 1)
    for kind, (frame, fill, pattern) in colors.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{kinds.index(kind) + 1}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    margin = die_width // 60
    window = db.DBox(-margin / 1000, -margin / 1000, (left + die_width * 0.34) / 1000, (die[3] + margin) / 1000)
    view.zoom_box(window)
    width = 1000
    view.save_image(png_file, width, round(width * window.height() / window.width()))

    # CENTROIDS
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for (_, box, _, _), unit in zip(cells, units):
        x0, y0, x1, y1 = (value / 1000 for value in box)
        area = (x1 - x0) * (y1 - y0)
        total = totals[unit]
        total[0] += 1
        total[1] += area
        total[2] += area * (x0 + x1) / 2
        total[3] += area * (y0 + y1) / 2
    with open(table_file, "w") as table:
        table.write(f"# generated by flow/picture.py from {source}\n")
        table.write("unit\tcells\tarea_um2\tx_um\ty_um\tx_fraction\n")
        for unit, _, _ in UNITS:
            if unit not in totals:
                continue
            count, area, x_sum, y_sum = totals[unit]
            x, y = x_sum / area, y_sum / area
            table.write(f"{unit}\t{count}\t{area:.1f}\t{x:.1f}\t{y:.1f}\t{x * 1000 / die_width:.2f}\n")


parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("png")
parser.add_argument("--units", metavar="TABLE", help="color cells by unit and write their centroids to TABLE")
parser.add_argument("--source", default="", help="database named in the legend and the table")
parser.add_argument("--target", default="make unit-picture", help="command named in the legend")
arguments = parser.parse_args()
if arguments.units:
    by_units(arguments.boxes, arguments.png, arguments.units, arguments.source, arguments.target)
else:
    placed(arguments.boxes, arguments.png)
