foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_slice/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 5_route $timing_corners [mode_sdc func]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_routed_parasitics $flow_dir/5_route.spef $timing_corners
report_stage 5_route_extracted 20

# timing: new, resized and moved cells get their nets routed again
remove_fillers
set places [cell_places]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold_by_mode $eco_hold_margin
detailed_placement
set changed [changed_nets $places]
puts "eco: [destroy_wires $changed] nets of changed cells to route again"
global_route -end_incremental

# violations: the nets that the router named lose their wires and are routed again
set report $flow_dir/reports/5_route_drc.rpt
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    set offenders [violation_nets $report]
    if {[llength $offenders] == 0 && $round > 1} {
        break
    }
    puts "eco: round $round, [destroy_wires $offenders] nets named in [file tail $report]"
    set report $flow_dir/reports/6_eco_drc_$round.rpt
    detailed_route -output_drc $report -droute_end_iter $route_iterations
    if {[violation_count $report] == 0} {
        break
    }
}
file copy -force $report $flow_dir/reports/6_eco_drc.rpt

filler_placement $fillers
connect_supplies
check_placement

# saved ahead of the extraction, which drops the router's patches
save_stage 6_eco
read_routed_parasitics $flow_dir/6_eco.spef $timing_corners
report_stage 6_eco 20
