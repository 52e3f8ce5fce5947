# Layout picture of the placed block

import klayout.db as db
import klayout.lay as lay

# boxes_file and png_file come from klayout -rd
colors = {"die": 0x808080, "cell": 0x7fa7d9, "flop": 0x2f5597, "memory": 0xc55a11, "pin": 0x000000}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ds_fec")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}

# Read the outlines
print(f"Reading {boxes_file}")
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# Draw memories filled, cells and flops as dots of colour
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.frame_color = colors[kind]
    props.fill_color = colors[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 570)
print(f"Wrote {png_file}")
