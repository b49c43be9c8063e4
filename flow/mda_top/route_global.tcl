foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 4_cts $timing_corners $func_sdc
set_dont_use $dont_use
set_effort $place_effort
set_opt_config -close_reachable 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The slices' abstract leaves M6 open between its supply straps, while the slices route their own signals
# there outside the reserved bands. The top keeps off M6 over the slices but for a strip along the pin
# edge, which is all that its wires need: its buses stay in the spine.
foreach inst [macro_insts $slice_master] {
    lassign [macro_box $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {$x1 + $pin_edge_strip}]
    } else {
        set x2 [expr {$x2 - $pin_edge_strip}]
    }
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer M6] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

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
