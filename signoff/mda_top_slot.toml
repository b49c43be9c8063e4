include = ["signoff/mda_top.limits.toml", "signoff/mda_top.bumps.toml", "signoff/mda_top_slot.removed.toml"]
design = "designs/mda_top_slot.json"
patience = 3

[files]
synth = "build/mda_top_slot/synth/mda_top.v"
def = "build/mda_top_slot/final/mda_top.def"
gds = "build/mda_top_slot/final/mda_top.gds"

[frozen]
start = "build/mda_top_chain/final/mda_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.4 is a functional ECO on release 1.3's routed top; the only start cells that go are the row stages' old arbiter and offer gates that the new ones replace, which the removed list names"

[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

# the feed counter runs of release 1.1 and the publish chain runs of releases 1.3 and 1.4 stand beside the release's
# twelve, which fill the bench; the wrap run reads inside the design to load a count near 2^32 and is an own check
# (make eco-wrap), as are the runs of the one-lane build (make slot-one-lane)
[[extra_bench]]
top = "mda_tb"
files = ["build/mda_top_slot/src/model/ref/mda_ref_pkg.sv", "build/mda_top_slot/src/tb/mda_tb.sv"]
inc = ["build/mda_top_slot/src/rtl"]
plusargs = ["+test=feed_counters", "+test=feed_counters_reset", "+test=publish_rows", "+test=chain_slots", "+test=repeat_offer", "+test=lane_shares"]

[[mode]]
name = "func"
sdc = ["constraints/mda_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top_shift.sdc"]

[[macro]]
name = "mda_slice"
lef = "build/mda_slice_m6/views/mda_slice.lef"
gds = "build/mda_slice_m6/final/mda_slice.gds"
lib = { slow = "build/mda_slice_m6/views/mda_slice_SS.lib", typical = "build/mda_slice_m6/views/mda_slice_TT.lib", fast = "build/mda_slice_m6/views/mda_slice_FF.lib" }
report = "build/signoff/mda_slice_m6/report.json"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_time.read_gray", "u_time.write_gray"]
reason = "Gray-coded pointers of the time-of-day FIFO, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_time.slot[*].value"]
to = ["u_time.time_q"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until the slot is freed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_tod_sync.meta"]
reason = "the core reset is synchronized on assertion and release into the core and time-of-day domains"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta"]
reason = "the AXI reset is synchronized on assertion and release into the axi_clk domain"

[[crossing]]
scheme = "reset"
from = ["tod_rst_n"]
to = ["u_tod_reset_core_sync.meta", "u_tod_reset_sync.meta"]
reason = "the time-of-day reset is synchronized on assertion and release into the time-of-day and core domains"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data, false in the functional mode because scan_en holds every scan mux on its functional input; it is timed in the shift mode"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface specification states"

[[allow]]
what = "unread_input"
names = [
    "feed0_data[13]", "feed0_data[14]", "feed0_data[15]", "feed0_data[16]", "feed0_data[17]", "feed0_data[18]",
    "feed0_data[19]", "feed0_data[20]", "feed0_data[21]", "feed0_data[22]", "feed0_data[23]", "feed0_data[24]",
    "feed0_data[25]", "feed0_data[26]", "feed0_data[27]", "feed0_data[28]", "feed0_data[29]", "feed0_data[30]",
    "feed0_data[31]", "feed0_data[160]", "feed0_data[161]", "feed0_data[162]", "feed0_data[163]", "feed0_data[164]",
    "feed0_data[165]", "feed0_data[166]", "feed0_data[167]", "feed0_data[168]", "feed0_data[169]", "feed0_data[170]",
    "feed0_data[171]", "feed0_data[172]", "feed0_data[173]", "feed0_data[174]", "feed0_data[175]", "feed0_data[176]",
    "feed0_data[177]", "feed0_data[178]", "feed0_data[179]", "feed0_data[180]", "feed0_data[181]", "feed0_data[182]",
    "feed0_data[183]", "feed0_data[184]", "feed0_data[185]", "feed0_data[186]", "feed0_data[187]", "feed0_data[188]",
    "feed0_data[189]", "feed0_data[190]", "feed0_data[191]", "feed1_data[13]", "feed1_data[14]", "feed1_data[15]",
    "feed1_data[16]", "feed1_data[17]", "feed1_data[18]", "feed1_data[19]", "feed1_data[20]", "feed1_data[21]",
    "feed1_data[22]", "feed1_data[23]", "feed1_data[24]", "feed1_data[25]", "feed1_data[26]", "feed1_data[27]",
    "feed1_data[28]", "feed1_data[29]", "feed1_data[30]", "feed1_data[31]", "feed1_data[160]", "feed1_data[161]",
    "feed1_data[162]", "feed1_data[163]", "feed1_data[164]", "feed1_data[165]", "feed1_data[166]", "feed1_data[167]",
    "feed1_data[168]", "feed1_data[169]", "feed1_data[170]", "feed1_data[171]", "feed1_data[172]", "feed1_data[173]",
    "feed1_data[174]", "feed1_data[175]", "feed1_data[176]", "feed1_data[177]", "feed1_data[178]", "feed1_data[179]",
    "feed1_data[180]", "feed1_data[181]", "feed1_data[182]", "feed1_data[183]", "feed1_data[184]", "feed1_data[185]",
    "feed1_data[186]", "feed1_data[187]", "feed1_data[188]", "feed1_data[189]", "feed1_data[190]", "feed1_data[191]",
    "feed2_data[13]", "feed2_data[14]", "feed2_data[15]", "feed2_data[16]", "feed2_data[17]", "feed2_data[18]",
    "feed2_data[19]", "feed2_data[20]", "feed2_data[21]", "feed2_data[22]", "feed2_data[23]", "feed2_data[24]",
    "feed2_data[25]", "feed2_data[26]", "feed2_data[27]", "feed2_data[28]", "feed2_data[29]", "feed2_data[30]",
    "feed2_data[31]", "feed2_data[160]", "feed2_data[161]", "feed2_data[162]", "feed2_data[163]", "feed2_data[164]",
    "feed2_data[165]", "feed2_data[166]", "feed2_data[167]", "feed2_data[168]", "feed2_data[169]", "feed2_data[170]",
    "feed2_data[171]", "feed2_data[172]", "feed2_data[173]", "feed2_data[174]", "feed2_data[175]", "feed2_data[176]",
    "feed2_data[177]", "feed2_data[178]", "feed2_data[179]", "feed2_data[180]", "feed2_data[181]", "feed2_data[182]",
    "feed2_data[183]", "feed2_data[184]", "feed2_data[185]", "feed2_data[186]", "feed2_data[187]", "feed2_data[188]",
    "feed2_data[189]", "feed2_data[190]", "feed2_data[191]", "feed3_data[13]", "feed3_data[14]", "feed3_data[15]",
    "feed3_data[16]", "feed3_data[17]", "feed3_data[18]", "feed3_data[19]", "feed3_data[20]", "feed3_data[21]",
    "feed3_data[22]", "feed3_data[23]", "feed3_data[24]", "feed3_data[25]", "feed3_data[26]", "feed3_data[27]",
    "feed3_data[28]", "feed3_data[29]", "feed3_data[30]", "feed3_data[31]", "feed3_data[160]", "feed3_data[161]",
    "feed3_data[162]", "feed3_data[163]", "feed3_data[164]", "feed3_data[165]", "feed3_data[166]", "feed3_data[167]",
    "feed3_data[168]", "feed3_data[169]", "feed3_data[170]", "feed3_data[171]", "feed3_data[172]", "feed3_data[173]",
    "feed3_data[174]", "feed3_data[175]", "feed3_data[176]", "feed3_data[177]", "feed3_data[178]", "feed3_data[179]",
    "feed3_data[180]", "feed3_data[181]", "feed3_data[182]", "feed3_data[183]", "feed3_data[184]", "feed3_data[185]",
    "feed3_data[186]", "feed3_data[187]", "feed3_data[188]", "feed3_data[189]", "feed3_data[190]", "feed3_data[191]",
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "feed update bits 31 to 13 and 191 to 160 are reserved and zero, and AXI4-Lite address bits 1 and 0 are ignored, as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
