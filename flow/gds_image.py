# Layout picture of the final GDS, drawn with the klayout module

import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2400

# Drawing layers of sky130: the signal metals and the macro boundaries.
# Leave met5 out, because its supply straps would cover everything.
LAYERS = [
    ((68, 20), 0x3050ff, "met1"),
    ((69, 20), 0xff4040, "met2"),
    ((70, 20), 0x30c030, "met3"),
    ((71, 20), 0xe0c000, "met4"),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# Draw each metal solid, the higher ones over the lower
for (layer, datatype), color, name in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.transparent = False
    props.width = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"gds_image: {image} {width}x{height}")
