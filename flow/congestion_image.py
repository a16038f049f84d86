# Congestion picture from a global-route congestion report or a list of overflowing tiles, drawn by klayout -zz
#
# Variables: report (congestion .rpt) or tiles (CSV x1,y1,x2,y2,overflow in um), macros (CSV of macro boxes
# x1,y1,x2,y2 in um), die (width,height in um), image (PNG to write), and optionally channels (CSV of channel
# boxes) and size (width,height in pixels)

import collections
import csv
import re
import pya

# Sum the overflow of each listed box into 20 um bins, or take the tiles as they are
squares = collections.Counter()
if "tiles" in globals():
    with open(tiles) as source:
        for line in source:
            x1, y1, x2, y2, overflow = [float(value) for value in line.split(",")]
            squares[(x1, y1, x2, y2)] += overflow
    bands = [1, 2, 4, 8, 16]
    if not squares:
        print(f"congestion_image: no overflowing tiles in {tiles}")
else:
    pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(report) as source:
        text = source.read()
    for match in pattern.finditer(text):
        column = int(float(match.group(2)) // 20)
        row = int(float(match.group(3)) // 20)
        squares[(column * 20, row * 20, column * 20 + 20, row * 20 + 20)] += int(match.group(1))
    bands = [1, 4, 8, 16, 32]
    if not squares:
        raise SystemExit(f"congestion_image: no overflow entries in {report}")
print(f"congestion_image: {len(squares)} squares, {sum(squares.values()):.0f} overflow")

# Draw the squares in five bands of overflow, over the die and the macros
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
width, height = [float(value) for value in die.split(",")]
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
channel_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(0, 0, width, height))
with open(macros) as source:
    for line in source:
        x1, y1, x2, y2 = [float(value) for value in line.split(",")]
        top.shapes(macro_layer).insert(pya.DBox(x1, y1, x2, y2))
if "channels" in globals():
    with open(channels) as source:
        for row in csv.DictReader(source):
            x1, y1, x2, y2 = (float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            top.shapes(channel_layer).insert(pya.DPath(
                [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 2.0))
band_layers = [layout.layer(10 + index, 0) for index in range(len(bands))]
for (x1, y1, x2, y2), overflow in squares.items():
    band = max(index for index, low in enumerate(bands) if overflow >= low)
    top.shapes(band_layers[band]).insert(pya.DBox(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colors = [(die_layer, 0x202020), (macro_layer, 0x2850a0)]
colors += list(zip(band_layers, [0x406040, 0x80a040, 0xe0c040, 0xe08030, 0xe03030]))
colors += [(channel_layer, 0x808080)]
for layer, color in colors:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if layer == channel_layer else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
pixels = [int(value) for value in globals().get("size", "1500,1000").split(",")]
view.save_image(image, *pixels)
print(f"congestion_image: {image}")
