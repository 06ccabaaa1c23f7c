import re
import sys

import klayout.db as db
import klayout.lay as lay

clip_file, lef_file, image = sys.argv[1:]

with open(lef_file) as stream:
    text = stream.read()
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
x0, y0 = -float(origin.group(1)), -float(origin.group(2))
region = db.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))

# monitor pins of the abstract, to mark them on the pads
monitor_pins = []
pin = None
for line in text.splitlines():
    words = line.replace(";", " ").split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["RECT"] and pin and pin.startswith("mon"):
        monitor_pins.append(db.DBox(*[float(word) for word in words[1:5]]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(clip_file, True)
layout = view.cellview(index).layout()
top = layout.top_cells()[0]

# markers drawn into the view's copy only: the region's outline and the pins
outline = layout.layer(db.LayerInfo(1000, 0, "KEEPOUT"))
frame = db.DPolygon(region.enlarged(1.5, 1.5))
frame.insert_hole(region.enlarged(-1.5, -1.5))
top.shapes(outline).insert(frame)
marker = layout.layer(db.LayerInfo(1001, 0, "MONITOR_PINS"))
for box in monitor_pins:
    top.shapes(marker).insert(box.enlarged(2.0, 2.0))
view.add_missing_layers()
view.max_hier()

shown = {(126, 0): ("#4060c0", 0), (134, 0): ("#40a060", 0), (133, 0): ("#202020", 0),
         (126, 22): ("#c8d0e8", 0), (134, 22): ("#c8e0d0", 0), (1000, 0): ("#e04040", 0), (1001, 0): ("#c000c0", 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    if key in shown:
        colour, dither = shown[key]
        properties.visible = True
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = dither
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_box(top.dbbox())
view.save_image(image, 800, 800)
print(f"picture: {image} of {top.name}")
