foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 5_1_grt $setup_corner $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $flow_dir/reports/5_2_congestion.rpt

detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -droute_end_iter $route_iterations
filler_placement $fillers
connect_supplies
check_placement

# the database and DEF are written before extraction, which drops the router's patches
save_stage 5_route
extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
report_stage 5_route 20
