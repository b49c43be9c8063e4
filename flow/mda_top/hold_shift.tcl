foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# the shift set after the functional one, so that shift paths get their hold cells too
set stage $::env(FLOW_STAGE)
load_stage $stage $timing_corners $shift_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
set channel [open $flow_dir/reports/${stage}_shift.txt w]
puts $channel [format "hold wns  %.1f ps" [worst_slack -min]]
puts $channel [format "hold tns  %.1f ps" [total_negative_slack -min]]
puts $channel [format "setup wns %.1f ps" [worst_slack -max]]
close $channel
report_checks -path_delay min -group_path_count 10 -format end >> $flow_dir/reports/${stage}_shift.txt
write_db [stage_file $stage odb]
write_def [stage_file $stage def]
