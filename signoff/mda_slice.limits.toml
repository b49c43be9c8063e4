# mda_slice: the partition, placed six times at the top
kind = "block"
kit = "asap7"
cells = 96000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.869565
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.026]

[[goal]]
figure = "die_area_um2"
max = 21498
