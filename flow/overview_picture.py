"""Renders a small overview of the routed GDS: the SRAM columns, the register files and the logic.

The macros are abstracts in the GDS, so their boxes come from the database (flow/macro_boxes.tcl)."""
import sys

import klayout.db as db
import klayout.lay as lay

gds, boxes, png = sys.argv[1], sys.argv[2], sys.argv[3]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()

# Macro outlines on layers of their own, so that they read as solid blocks
marks = {"fakeram7_256x256": layout.layer(1000, 0), "fakeregfile_64x64": layout.layer(1001, 0)}
found = {name: 0 for name in marks}
with open(boxes) as box_file:
    for line in box_file:
        name, *corners = line.split()
        if name in marks:
            x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in corners)
            top.shapes(marks[name]).insert(db.Box(x0, y0, x1, y1))
            found[name] += 1
if found["fakeram7_256x256"] != 4 or found["fakeregfile_64x64"] != 8:
    sys.exit(f"expected 4 SRAMs and 8 register files in {gds}, found {found}")

# The die outline and the logic's M2, under the macros
die = layout.layer(1002, 0)
top.shapes(die).insert(top.bbox())
styles = [
    ("20/0", "#b0b0b0", 5, False),   # M2 of the logic
    ("1002/0", "#000000", 1, True),  # die outline
    ("1001/0", "#e07020", 0, False),  # register files
    ("1000/0", "#2050c0", 0, False),  # SRAMs
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.set_config("no-stipple", "false")
view.clear_layers()
for source, color, stipple, outline_only in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{source}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1 if outline_only else stipple
    props.visible = True
    props.width = 2 if outline_only else 0
    props.transparent = outline_only
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png, 450, 620)
print(f"overview picture: {png}")
