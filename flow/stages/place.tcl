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

# a buffer on every port, so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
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
