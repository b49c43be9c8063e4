foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 3_place $setup_corner $func_sdc
set_dont_use $dont_use
source $effort_hook
source $repair_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/mda_top/clock.tcl

# port budgets follow the tree: the constraints are read again once it stands
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
connect_supplies
report_stage 4_cts 20
report_clock_skew >> $flow_dir/reports/4_cts.txt
report_clock_latency >> $flow_dir/reports/4_cts.txt
save_stage 4_cts
