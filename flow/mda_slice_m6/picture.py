# The slice's M6 over its whole height and at one band edge: the slice's M6 wires in grey, the released bands in
# blue, the room that each band grows by in red and the abstract's opening beside it in orange.
# Run as: python3 flow/mda_slice_m6/picture.py RELEASED_DEF REVISED_DEF TECH_LEF WHOLE_PNG EDGE_PNG
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import m6_track_use  # noqa: E402

released_def, revised_def, tech_lef, whole_png, edge_png = sys.argv[1:6]
released = m6_track_use.read_design(released_def, tech_lef)
revised = m6_track_use.read_design(revised_def, tech_lef)
x1, y1, x2, y2 = revised["die"]
space = revised["space"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mda_slice")
names = ["die", "wire", "supply", "band", "grown", "opening"]
layers = {name: layout.layer(number, 0) for number, name in enumerate(names, 1)}
top.shapes(layers["die"]).insert(db.Box(x1, y1, x2, y2))
for _, shapes in revised["nets"].values():
    for shape in shapes:
        top.shapes(layers["wire"]).insert(db.Box(*shape))
for shape in revised["supply"] + revised["pins"]:
    top.shapes(layers["supply"]).insert(db.Box(*shape))
for low, high in released["bands"]:
    top.shapes(layers["band"]).insert(db.Box(x1, low, x2, high))
for low, high in revised["bands"]:
    grown = db.Region(db.Box(x1, low, x2, high)) - db.Region([db.Box(x1, a, x2, b) for a, b in released["bands"]])
    top.shapes(layers["grown"]).insert(grown)
    top.shapes(layers["opening"]).insert(db.Box(x1, low - space, x2, low))
    top.shapes(layers["opening"]).insert(db.Box(x1, high, x2, high + space))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
colours = {"die": 0x000000, "wire": 0x909090, "supply": 0x404040, "band": 0xb8c8f0, "grown": 0xe00000,
           "opening": 0xf0a000}
for name in names:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[name] + 1}/0@{index + 1}"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

view.zoom_box(db.DBox(x1 / 1000 - 2, y1 / 1000 - 2, x2 / 1000 + 2, y2 / 1000 + 2))
view.save_image(whole_png, 480, 620)

# the south edge of the band that grew most there, across 4 um of the slice's width
growth, edge = max((old[0] - new[0], new[0]) for old, new in zip(released["bands"], revised["bands"]))
view.zoom_box(db.DBox(60.0, edge / 1000 - 0.35, 64.0, edge / 1000 + 0.35))
view.save_image(edge_png, 800, 280)
print(f"picture: {whole_png} and {edge_png}, the edge at {edge / 1000:.3f} um")
