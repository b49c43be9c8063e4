import fnmatch
import os
import pya

# the top's DEF streamed with the kit's layer map, then every empty cell filled from the GDS that holds it:
# standard cells from the kit and the slices from their own layout
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

def fill_from(path, reader_options=None):
    source = pya.Layout()
    if reader_options is None:
        source.read(path)
    else:
        source.read(path, reader_options)
    filled = []
    for cell in list(layout.each_cell()):
        if cell.is_empty() and cell.child_instances() == 0 and source.has_cell(cell.name):
            donor = source.cell(cell.name)
            if not donor.is_empty():
                cell.copy_tree(donor)
                filled.append(cell.name)
    return filled

for path in cell_gds.split():
    fill_from(path)
print("merge: slices from", slice_gds, fill_from(slice_gds))
# the memories stay empty, as in the slice's own GDS: filled from their LEF, their pin shapes broke the deck's M4
# width and spacing rules, which sign-off leaves to the memory's own layout
black_boxes = black_box_patterns.split()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes)]
if missing:
    raise SystemExit("merge: cells left empty: " + " ".join(sorted(missing)[:20]))
# no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("merge: wrote", gds, "top", layout.top_cell().name, "black boxes", " ".join(sorted(set(empty) - set(missing))))
