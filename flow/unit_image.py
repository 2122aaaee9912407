import os

import pya

COLOURS = {
    "receive_ports": 0x08306b, "deskew_queues": 0x17becf, "line_timer": 0x9467bd, "merger": 0xd62728,
    "distributor": 0xff7f0e, "transmit_queues": 0x2ca02c, "transmit_ports": 0x8c564b, "control": 0xe377c2, "wake_channels": 0x7b4173,
    "BIST": 0xbcbd22, "ECO_cells": 0xffd700, "clock_tree": 0x000000, "other": 0xb0b0b0, "SRAM": 0x7f7f7f, "pad": 0xd0d0d0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("chip")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


clock_only = os.environ.get("LAYOUT_MODE") == "clock"
with open(os.environ["LAYOUT_BOXES"]) as boxes:
    for line in boxes:
        kind, label, *numbers = line.split()
        box = pya.DBox(*(float(number) for number in numbers))
        if kind == "die":
            top.shapes(layer("die")).insert(box)
        elif kind == "route":
            if not clock_only:
                top.shapes(layer("route")).insert(box)
        elif kind == "clock" and clock_only:
            top.shapes(layer("clock_wire")).insert(box)
        elif kind == "clock":
            top.shapes(layer("route")).insert(box)
        elif clock_only and label not in ("SRAM", "clock_tree", "pad"):
            top.shapes(layer("cells")).insert(box)
        else:
            top.shapes(layer(label)).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "chip"
view.clear_layers()
order = ["die", "pad", "route", "cells", "SRAM"] + [name for name in COLOURS if name not in ("SRAM", "pad")] + ["clock_wire"]
for name in order:
    if name not in layers:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
    colour = {"die": 0x404040, "route": 0xc8d8e8, "cells": 0xe0e0e0, "clock_wire": 0x0000ff}.get(name, COLOURS.get(name, 0))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 2 if name == "clock_wire" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], int(os.environ.get("LAYOUT_WIDTH", "700")), int(os.environ.get("LAYOUT_HEIGHT", "940")))
