import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "logic": 0xc8c8c8, "walker": 0x2f6fb0, "frames": 0x8a4fb0, "fetch": 0x2f9f5f, "encoder": 0xd08a20,
    "shifter": 0xc03a3a, "ring": 0xb0a020, "regs": 0x20a0a0, "job": 0x606060, "macro": 0x303030,
}

# SHAPES BY GROUP
boxes_file, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
numbers = {group: number for number, group in enumerate(["die", *COLOURS], 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        group, *corners = line.split()
        group = group if group in numbers else "logic"
        layer = layout.layer(db.LayerInfo(numbers[group], 0))
        top.shapes(layer).insert(db.Box(*(int(value) for value in corners)))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for group, number in numbers.items():
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    colour = COLOURS.get(group, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour if group != "die" else 0x000000
    properties.dither_pattern = 0 if group != "die" else 1
    properties.width = 2 if group == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 620)
