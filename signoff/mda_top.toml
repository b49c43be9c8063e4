include = "signoff/mda_top.limits.toml"
design = "designs/mda_top.json"

[files]
synth = "build/mda_top/1_synth.v"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
