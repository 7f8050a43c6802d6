"""Picture of a placed or routed block: cells coloured by unit, macros outlined.

Usage: $PYTHON_EXE scripts/layout_picture.py BOXES PNG (BOXES from scripts/layout_dump.tcl)
"""
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:3]

# Unit colours, by the first name in each instance's path
colours = {
    "u_lane": 0x2f7ed8, "u_front": 0x8bbc21, "u_cross": 0xf28f43, "u_ifft": 0xe4572e,
    "u_peak": 0xa35dd4, "u_tracker": 0xc42525, "u_cmd": 0x1aadce, "u_config": 0x77a1e5,
    "u_result": 0x492970, "u_trace": 0xf2c12e,
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("barbtail_dpa")
layers = {}


def layer_for(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(boxes) as lines:
    for line in lines:
        kind, unit, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind == "cell":
            unit = next((key for key in colours if unit.startswith(key)), "other")
        else:
            unit = kind
        top.shapes(layer_for(unit)).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.name = name
    colour = {"die": 0x000000, "macro": 0x303030, "other": 0x909090}.get(name, colours.get(name, 0x909090))
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die",) else (5 if name == "macro" else 0)
    properties.transparent = name == "die"
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 830)
