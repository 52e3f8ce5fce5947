# Layout picture of the routed block

import klayout.db as db
import klayout.lay as lay

# Show the signal layers M2 to M7, lower layers first
layers = [(20, 0x9e9e9e), (30, 0x42a5f5), (40, 0x66bb6a), (50, 0xffa726), (60, 0xab47bc), (70, 0xe53935)]

print(f"Reading {gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for number, color in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 760)
print(f"Wrote {png_file}")
