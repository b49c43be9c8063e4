include = ["signoff/mda_top.limits.toml", "signoff/mda_top.bumps.toml"]
design = "designs/mda_top.json"

[files]
synth = "build/mda_top/synth/mda_top.v"
def = "build/mda_top/final/mda_top.def"
gds = "build/mda_top/final/mda_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mda_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top_shift.sdc"]

[[macro]]
name = "mda_slice"
lef = "build/mda_slice/views/mda_slice.lef"
gds = "build/mda_slice/final/mda_slice.gds"
lib = { slow = "build/mda_slice/views/mda_slice_SS.lib", typical = "build/mda_slice/views/mda_slice_TT.lib", fast = "build/mda_slice/views/mda_slice_FF.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[timing.port]]
name = ["feed*_ready"]
modes = ["func"]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["feed*"]
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.87]
output_ns = [0.0, 0.87]

[[timing.port]]
name = ["tod_time*"]
modes = ["shift"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
