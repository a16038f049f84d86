# Placement picture, drawn by klayout -zz from the report's box list

import csv
import os
import pya

COLORS = {
    "macro": 0x2850a0, "pin": 0xffffff, "top": 0xa0a0a0,
    "u_ingest": 0x40c040, "u_solver": 0xe04040, "u_coef_store": 0xe0a020,
    "u_core_ctrl": 0xa040e0, "u_ctl_port": 0x20c0c0, "u_ctl_cdc": 0x20a0a0,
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
scratch = os.path.splitext(image)[0] + ".gds"
layout.write(scratch)

# Colour the layers: die outline, macros, then cells by unit, pins on top
view = pya.LayoutView()
view.load_layout(scratch, True)
view.clear_layers()
lane = 0
for kind in sorted(layers, key=lambda name: {"pin": 0, "macro": 2, "die": 3}.get(name, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0@1"
    if kind in COLORS:
        color = COLORS[kind]
    elif "lane" in kind:
        color = LANE_COLORS[lane % len(LANE_COLORS)]
        lane += 1
    else:
        color = 0x808080
    node.fill_color = color
    node.frame_color = 0x909090 if kind == "die" else color
    node.dither_pattern = 1 if kind == "die" else 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
os.remove(scratch)
print(f"layout_image: {image}")
