foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 2_floorplan SS [mode_sdc func]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# chains by place, then the cells they moved are placed again
set scan_first [expr {[info exists scan_first] ? $scan_first : 0}]
set scan_chains [expr {[info exists scan_chains] ? $scan_chains : ""}]
stitch_scan_chains scan_in scan_out $scan_max_length BUFx2_ASAP7_75t_$vt_tag $scan_first $scan_chains
global_placement -incremental -timing_driven -density $place_density

# a buffer on every port, so that no port meets logic directly; scan_en is held by case analysis in this
# mode, which the port buffering leaves out, so its buffer is inserted by name
buffer_ports -inputs -outputs
insert_buffer -buffer_cell $scan_en_port_buffer -net [get_nets scan_en] -buffer_name scan_en_port -net_name scan_en_buffered
estimate_parasitics -placement
repair_design

# the scan_en tree is designed here, with a slew margin for the slow corner's routed wires, and held with
# the port buffers through every later repair, as the clock tree is; left free, setup repair rebuilt it
# from rebuffered branches, and one scan enable met its port without a buffer
source $repair_hook
repair_nets_alone [lmap net [buffer_tree_nets scan_en] {$net getName}] $scan_en_slew_margin
hold_buffer_tree scan_en
hold_port_buffers
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# legalizing moves cells far in the full band between the lanes: repair what it broke
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
connect_supplies
report_stage 3_place 20
save_stage 3_place
