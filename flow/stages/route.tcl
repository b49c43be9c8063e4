foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 4_cts $timing_corners [mode_sdc func]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $flow_dir/reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_mode $hold_margin
detailed_placement
global_route -congestion_report_file $flow_dir/reports/5_congestion.rpt

detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -droute_end_iter $route_iterations
filler_placement $fillers
connect_supplies
check_placement

# saved ahead of the extraction, which drops the router's patches
save_stage 5_route
extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
report_stage 5_route 20
