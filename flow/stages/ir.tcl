foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set source_stage $::env(FLOW_IR_SOURCE)
load_stage $source_stage TT
if {[string index $source_stage 0] >= 5} {
    extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set report $flow_dir/reports/ir_$source_stage.txt
file delete $report
set worst [report_ir_drop $report $macro_power]
puts [format "ir: worst static drop %.2f %% on %s (limit %.2f %%)" $worst $source_stage $ir_limit_pct]
