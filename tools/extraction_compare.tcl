# Slack of a routed top with the router's extraction for timing only and with its extraction of coupling, at one
# corner: PROBE_DB, PROBE_CORNER (SS or FF) and PROBE_OPT (for_timing or coupling), in the top's flow environment.
foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set corner $::env(PROBE_CORNER)
read_libraries $corner
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_wire_values

if {$::env(PROBE_OPT) eq "for_timing"} {
    extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
} else {
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
}
puts [format "probe %s %s setup %.1f hold %.1f hold_tns %.1f" $corner $::env(PROBE_OPT) \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay min -group_path_count 1 -format end
report_clock_latency -clock core_clk
