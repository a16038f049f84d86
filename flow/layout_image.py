# Placement picture, drawn by klayout -zz from the report's box list

import csv
import os
import re
import pya

COLORS = {
    "macro": 0x2850a0, "pin": 0xffffff, "top": 0xa0a0a0,
    "u_ingest": 0x40c040, "u_solver": 0xe04040, "u_coef_store": 0xe0a020,
    "u_core_ctrl": 0xa040e0, "u_ctl_port": 0x20c0c0, "u_ctl_cdc": 0x20a0a0, "clock tree": 0xc0c0ff,
}
LANE_COLORS = [0xf0e040, 0xf08030, 0xc0f060, 0xf060c0]

# Draw each kind of box on a layer of its own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
with open(boxes) as source:
    for row in csv.DictReader(source):
        kind = row["kind"]
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        box = pya.DBox(float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"]))
        if kind == "pin":
            box = box.enlarged(4.0, 4.0)
        top.shapes(layers[kind]).insert(box)

# Outline and name each channel, when a channel list is given
if "channels" in globals():
    layers["channel"] = layout.layer(len(layers) + 1, 0)
    with open(channels) as source:
        for row in csv.DictReader(source):
            x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            top.shapes(layers["channel"]).insert(pya.DPath(
                [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 4.0))
            label = pya.DText(row["channel"], (x1 + x2) / 2, (y1 + y2) / 2)
            label.size = 24.0
            label.halign = pya.HAlign.HAlignCenter
            top.shapes(layers["channel"]).insert(label)
scratch = os.path.splitext(image)[0] + ".gds"
layout.write(scratch)

# Colour the layers: die outline, macros, then cells by unit, pins on top
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
for kind in sorted(layers, key=lambda name: {"pin": 0, "macro": 2, "die": 3, "channel": 4}.get(name, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0@1"
    if kind == "channel":
        color = 0xffffff
    elif kind in COLORS:
        color = COLORS[kind]
    elif re.match(r"g_lane\[(\d+)\]", kind):
        color = LANE_COLORS[int(re.match(r"g_lane\[(\d+)\]", kind).group(1)) % len(LANE_COLORS)]
    else:
        color = 0x808080
    node.fill_color = color
    node.frame_color = 0x909090 if kind == "die" else color
    node.dither_pattern = 1 if kind in ("die", "channel") else 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.max_hier()
view.zoom_fit()
width, height = (int(value) for value in globals().get("size", "1500,1000").split(","))
view.save_image(image, width, height)
os.remove(scratch)
print(f"layout_image: {image}")
