import fnmatch
import pya

# the DEF streamed with the kit's layer map; standard cells are filled from the
# kit's GDS, and cells that match a black-box pattern stay empty
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in list(layout.each_cell()):
        if cell.is_empty() and cell.child_instances() == 0 and library.has_cell(cell.name):
            cell.copy_tree(library.cell(library.cell_by_name(cell.name)))

black_boxes = black_box_patterns.split()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
kept = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in black_boxes)]
missing = [name for name in empty if name not in kept]
if missing:
    raise SystemExit("gds: cells without layout: " + " ".join(missing[:20]))
# no time stamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print("gds: wrote", gds, "top", layout.top_cell().name, "black boxes", " ".join(kept))
