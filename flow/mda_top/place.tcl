foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
source flow/mda_top/scan.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 2_floorplan SS $func_sdc
set_dont_use $dont_use
source $effort_hook

# The scan ports carry the slice budget in this mode, and those that run from the west edge to the far side
# of the spine cannot meet it: repair goes on with every other end instead of stopping at them.
source $repair_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# the top's own chains by place, then the cells they moved are placed again
stitch_top_chains scan_in scan_out $scan_max_length BUFx2_ASAP7_75t_$vt_tag $scan_first $scan_chains
global_placement -incremental -timing_driven -density $place_density

# a buffer on every port, so that no port meets logic directly; scan_en is held by case analysis in this
# mode, and gets its buffer tree here all the same
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# legalizing moved some repair buffers far from their nets (up to 530 um): repair again from where they stand
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
connect_supplies
report_stage 3_place 20
save_stage 3_place
