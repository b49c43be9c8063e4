# The shift mode times the chains alone, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 26 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
set srams [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# update and publish ports
set inputs [get_ports {core_rst_n cfg_enable upd*_valid upd*_data* pub*_ready}]
set_input_delay {*}$core -max 350 $inputs
set_input_delay {*}$core -min 0 $inputs

set outputs [get_ports {cfg_idle upd*_ready pub*_valid pub*_line* pub*_index*}]
set_output_delay {*}$core -max 350 $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains, 40% of the shift period each side
set_input_delay {*}$core -max 2000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 2000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
