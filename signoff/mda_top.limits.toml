# mda_top: the top, with six hardened mda_slice partitions
kind = "block"
kit = "asap7"
cells = 60000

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
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.869565
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.73913
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["tod_clk"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = ["feed*_valid", "feed*_data*"]
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = ["req_valid", "req_data*", "req_header*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.87]
output_ns = [0.0, 0.87]

[[timing.port]]
name = ["tod_time*"]
modes = ["func"]
input_ns = [0.0, 1.3]

[[goal]]
figure = "bench_updates_per_kcycle"
min = 4000

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "die_area_um2"
max = 202215
