"""Renders the routed GDS to a PNG: the routing metals M2 to M7, upper layers on top."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
layers = [
    (20, "#3060ff", 5),  # M2
    (30, "#20b0b0", 5),  # M3
    (40, "#30c030", 5),  # M4
    (50, "#d0b000", 5),  # M5
    (60, "#ff7000", 5),  # M6
    (70, "#e02020", 5),  # M7
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-label-font", "-1")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, color, stipple in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = stipple
    props.width = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 1200, 1600)
print(f"routed picture: {png}")
