create_clock -name core_clk -period 869.55 [get_ports core_clk]

# divided by two outside the block
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

create_clock -name tod_clk -period 3200 [get_ports tod_clk]

set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The axi_clk edge trails core_clk's by 0 to 30 ps at the pins. The window is added to setup from axi_clk and to
# hold into axi_clk.
set_clock_uncertainty -setup 56 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 8 -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 26 -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk axi_clk tod_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set tod [at_mean_arrival tod_clk]

# feed channels
set feed_inputs [get_ports {feed*_valid feed*_data*}]
set_input_delay {*}$core -max 390 $feed_inputs
set_input_delay {*}$core -min 0 $feed_inputs
set_output_delay {*}$core -max 390 [get_ports feed*_ready]
set_output_delay {*}$core -min 0 [get_ports feed*_ready]

# request channel
set_input_delay {*}$core -max 350 [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]
set request_outputs [get_ports {req_valid req_data* req_header*}]
set_output_delay {*}$core -max 350 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# axi4-lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi -max 870 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$axi -max 870 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# time of day
set_input_delay {*}$tod -max 1300 [get_ports tod_time*]
set_input_delay {*}$tod -min 0 [get_ports tod_time*]

# scan
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 215} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 350 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 350 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Chain 215 holds the tod_clk flops, so its ports are timed on that clock.
set_input_delay {*}$tod -max 350 [get_ports {scan_in[215]}]
set_input_delay {*}$tod -min 0 [get_ports {scan_in[215]}]
set_output_delay {*}$tod -max 350 [get_ports {scan_out[215]}]
set_output_delay {*}$tod -min 0 [get_ports {scan_out[215]}]

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]
set_input_delay {*}$tod 0 [get_ports tod_rst_n]

# The reset pins are asynchronous and go only to two-flop synchronizers. Their paths are bounded to one core period
# in place of the setup check, and have no hold check.
set_max_delay -ignore_clock_latency 869.55 -from [get_ports {core_rst_n axi_rst_n tod_rst_n}] -to [get_cells *_sync.meta*]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n tod_rst_n}]

# tod_clk is asynchronous to core_clk. Every path between the two is bounded to one core period, which keeps the Gray
# pointer bits and the fifo words that they qualify within one cycle of each other, and has no hold check.
set_max_delay -ignore_clock_latency 869.55 -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 869.55 -from [get_clocks core_clk] -to [get_clocks tod_clk]
set_false_path -hold -from [get_clocks tod_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tod_clk]
