"""Draws the bonding diagram as a PNG with KLayout ($PYTHON_EXE).

usage: bonding_diagram.py LEAD_FRAME PADS IMAGE
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bonding  # noqa: E402

rules_path, pads_path, image = sys.argv[1:]
rules, die, result = bonding.load(rules_path, pads_path)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bonding")
colours = {}


def layer(name, colour, dither=0):
    index = layout.layer(db.LayerInfo(len(colours) + 1, 0, name))
    colours[index] = (colour, dither)
    return index


body_layer = layer("body", 0xf0f0f0)
lead_layer = layer("leads", 0xb08040)
idle_layer = layer("unbonded leads", 0xe0d0b0)
die_layer = layer("die", 0xdde3ec)
keepout_layer = layer("keep-out", 0xe04040, 2)
pad_layer = layer("pads", 0x506070)
bond_layer = layer("bond pads", 0xc0a000)
wire_layer = layer("wires", 0x2050c0)
fault_layer = layer("faulty wires", 0xe02020)
text_layer = layer("labels", 0x000000)

# package body, and each lead from its tip to the body edge, labelled with
# its number and signal
centre_x = (die[0] + die[2]) / 2
centre_y = (die[1] + die[3]) / 2
half_body = 500.0 * bonding.rule_value(rules, "body")
lead_pitch = 1000.0 * bonding.rule_value(rules, "lead_pitch")
per_side = int(bonding.rule_value(rules, "leads_per_side"))
top.shapes(body_layer).insert(db.DBox(centre_x - half_body, centre_y - half_body,
                                      centre_x + half_body, centre_y + half_body))
middle = (per_side + 1) / 2
signals = {wire["lead"]: wire["signal"] for wire in result["wires"]}
for lead, (side, tip_x, tip_y) in result["tips"].items():
    offset = ((lead - 1) % per_side + 1 - middle) * lead_pitch
    outer = {
        "west": (centre_x - half_body, centre_y - offset),
        "south": (centre_x + offset, centre_y - half_body),
        "east": (centre_x + half_body, centre_y + offset),
        "north": (centre_x - offset, centre_y + half_body),
    }[side]
    target = lead_layer if lead in signals else idle_layer
    top.shapes(target).insert(db.DPath([db.DPoint(tip_x, tip_y), db.DPoint(*outer)], 100.0))
    rotation = 1 if side in ("north", "south") else 0
    text = f"{lead} {signals[lead]}" if lead in signals else str(lead)
    label = db.DText(text, db.DTrans(rotation, False, db.DVector(*outer)))
    label.size = 120.0
    label.halign = db.HAlign.HAlignRight if side in ("west", "south") else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)

# die, keep-out, pads and wires
top.shapes(die_layer).insert(db.DBox(*die))
if result["keepout"]:
    top.shapes(keepout_layer).insert(db.DBox(*result["keepout"]))
for wire in result["wires"]:
    top.shapes(pad_layer).insert(db.DBox(*wire["box"]))
    x, y = wire["bond"]
    top.shapes(bond_layer).insert(db.DBox(x - 35.0, y - 35.0, x + 35.0, y + 35.0))
    target = fault_layer if wire["faults"] else wire_layer
    top.shapes(target).insert(db.DPath([db.DPoint(x, y), db.DPoint(*wire["tip"])], 25.0))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "2")
view.show_layout(layout, True)
view.max_hier()
for layer_index, (colour, dither) in colours.items():
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.name = info.name
    view.insert_layer(view.end_layers(), properties)
margin = 2100.0
view.zoom_box(db.DBox(centre_x - half_body - margin, centre_y - half_body - margin,
                      centre_x + half_body + margin, centre_y + half_body + margin))
view.save_image(image, 1600, 1600)
print(f"wrote {image}")
