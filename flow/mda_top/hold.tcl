foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# hold at the fast corner in one mode; the stage's database is written back
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
load_stage $stage $hold_corner [set ${mode}_sdc]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set routed [string match 5_* $stage]
if {$routed} {
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
if {$routed} {
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report $flow_dir/reports/${stage}_hold_$mode.txt
set channel [open $report w]
puts $channel [format "hold wns  %.1f ps (%s, %s)" [worst_slack -min] $hold_corner $mode]
puts $channel [format "hold tns  %.1f ps" [total_negative_slack -min]]
close $channel
report_checks -path_delay min -group_path_count 10 -format end >> $report
write_db [stage_file $stage odb]
write_def [stage_file $stage def]
