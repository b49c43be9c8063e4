# The ECO's new cells over the released top: the die, the slices and the start cells in grey, the new cells in red,
# the whole die and the north strip beside it. Run as: klayout -zz -rd def_file=... -rd lefs="..." -rd new=...
# -rd png=... -r picture.py
import re

import klayout.db as db
import klayout.lay as lay

sizes = {}
for path in lefs.split():
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
new_cells = set(line.strip().replace("\\", "") for line in open(new) if line.strip())

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mda_top")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "block", "start", "new"], 1)}
top.shapes(layers["die"]).insert(db.DBox(*die))
placed = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.M)
counts = {"new": 0, "start": 0}
for name, master, x, y, orient in placed.findall(components):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    width, height = sizes.get(master, (0.5, 0.27))
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
    kind = "block" if master == "mda_slice" else "new" if name.replace("\\", "") in new_cells else "start"
    if kind != "block":
        counts[kind] += 1
    top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
colours = {"die": 0x000000, "block": 0x6080c0, "start": 0xb0b0b0, "new": 0xe00000}
for name, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer + 1}/0@{index + 1}"
    properties.source_layer_index = layer
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0 if name in ("new", "start") else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(5, 5))
view.save_image(png, 400, 700)
strip = db.DBox(die[0], die[3] - 60, die[2], die[3]).enlarged(2, 2)
view.zoom_box(strip)
view.save_image(png.replace(".png", "_north.png"), 1000, 190)
print(f"picture: {counts['new']} new cells and {counts['start']} start cells drawn into {png}")
