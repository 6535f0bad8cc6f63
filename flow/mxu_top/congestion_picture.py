# mxu_top congestion picture

import os
import re
import klayout.db as db
import klayout.lay as lay

# Colors of each group, drawn in this order
STYLES = [("tile", 0xd9d9d9), ("sram", 0xa4c2f4), ("horizontal", 0xcc0000), ("vertical", 0x1155cc), ("die", 0x000000)]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mxu_top")
layers = {group: layout.layer(index + 1, 0, group) for index, (group, color) in enumerate(STYLES)}

# Read the die and macro outlines
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, *corners = line.split()
        top.shapes(layers[group]).insert(db.Box(*(int(value) for value in corners)))

# Mark every gcell that the global router's congestion report lists
pattern = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
count = 0
with open(os.environ["CONGESTION_REPORT"]) as report:
    for kind, *corners in pattern.findall(report.read()):
        x0, y0, x1, y1 = (int(round(float(value) * 1000)) for value in corners)
        top.shapes(layers[kind.lower()]).insert(db.Box(x0, y0, x1, y1))
        count += 1
print("Read %d congested gcells" % count)

# Style the layers and render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (group, color) in enumerate(STYLES):
    properties = lay.LayerProperties()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if group == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = int(os.environ["PICTURE_WIDTH"])
box = top.bbox()
view.save_image(os.environ["PICTURE_FILE"], width, int(width * box.height() / box.width()))
print("Wrote " + os.environ["PICTURE_FILE"])
