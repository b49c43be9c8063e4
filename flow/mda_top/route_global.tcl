foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 4_cts $setup_corner $func_sdc
set_dont_use $dont_use
source $repair_hook
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $flow_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $flow_dir/reports/5_1_congestion.rpt

estimate_parasitics -global_routing
connect_supplies
report_stage 5_1_grt 20
save_stage 5_1_grt
