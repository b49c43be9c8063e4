include = "signoff/mda_slice.limits.toml"
design = "designs/mda_slice.json"

[files]
synth = "build/mda_slice/synth/mda_slice.v"
def = "build/mda_slice_m6/final/mda_slice.def"
gds = "build/mda_slice_m6/final/mda_slice.gds"

[frozen]
start = "build/mda_slice/final/mda_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "clock_tree", "placement", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "release 1.2 grows the slice's M6 band blockages into the room beside them that no wire uses, and opens that room in the abstract; no cell, wire or via of the released slice changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/mda_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
