import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image, *lefs = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_routing_blockages = False
config.produce_regions = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_lef_pins = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# cell outlines, macros and pads, and the upper supply layers
shown = {"OUTLINE": "#8090a0", "PLACEMENT_BLK": "#e04040", "TopMetal1": "#4060c0", "TopMetal2": "#40a060", "Metal5": "#c08020"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    for key, colour in shown.items():
        if properties.source.startswith(key) or name == key:
            properties.visible = True
            properties.fill_color = int(colour[1:], 16)
            properties.frame_color = int(colour[1:], 16)
            properties.dither_pattern = 1 if key in ("OUTLINE", "PLACEMENT_BLK") else 0
            break
    else:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image, 800, 800)
