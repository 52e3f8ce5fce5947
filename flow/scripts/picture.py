# Layout picture of the placed block

import klayout.db as db
import klayout.lay as lay

# Draw order and colours: unnamed logic, then each unit's registers, then memories
colors = {
    "die": 0x404040,
    "cell": 0xc8c8c8,
    "u_input": 0x2e7d32,
    "u_core": 0x1565c0,
    "u_bch": 0x8e24aa,
    "u_regs": 0xef6c00,
    "u_thru": 0xc62828,
    "memory": 0x5d4037,
    "pin": 0x000000,
}

# Read the outlines written by picture_boxes.tcl
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ds_fec")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}
print(f"Reading {boxes_file}")
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 400, y0 - 400, x1 + 400, y1 + 400
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# Fill everything solid except the die outline
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
for kind, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.frame_color = colors[kind]
    props.fill_color = colors[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    props.transparent = False
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 520)
print(f"Wrote {png_file}")
