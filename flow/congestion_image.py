# Congestion picture from a global-route congestion report, drawn by klayout -zz
#
# Variables: report (congestion .rpt), macros (CSV of macro boxes x1,y1,x2,y2 in um), die (width,height in um),
# image (PNG to write)

import collections
import re
import pya

# Sum the overflow of each listed box into 20 um bins
pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
with open(report) as source:
    text = source.read()
bins = collections.Counter()
entries = 0
for match in pattern.finditer(text):
    overflow = int(match.group(1))
    x = float(match.group(2))
    y = float(match.group(3))
    bins[(int(x // 20), int(y // 20))] += overflow
    entries += 1
if entries == 0:
    raise SystemExit(f"congestion_image: no overflow entries in {report}")
print(f"congestion_image: {entries} entries, {sum(bins.values())} overflow")

# Draw the bins in five bands of overflow, over the die and the macros
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
width, height = [float(value) for value in die.split(",")]
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
top.shapes(die_layer).insert(pya.DBox(0, 0, width, height))
with open(macros) as source:
    for line in source:
        x1, y1, x2, y2 = [float(value) for value in line.split(",")]
        top.shapes(macro_layer).insert(pya.DBox(x1, y1, x2, y2))
bands = [1, 4, 8, 16, 32]
band_layers = [layout.layer(10 + index, 0) for index in range(len(bands))]
for (column, row), overflow in bins.items():
    band = max(index for index, low in enumerate(bands) if overflow >= low)
    top.shapes(band_layers[band]).insert(pya.DBox(column * 20, row * 20, column * 20 + 20, row * 20 + 20))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
colors = [(die_layer, 0x202020), (macro_layer, 0x2850a0)]
colors += list(zip(band_layers, [0x406040, 0x80a040, 0xe0c040, 0xe08030, 0xe03030]))
for layer, color in colors:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1500, 1000)
print(f"congestion_image: {image}")
