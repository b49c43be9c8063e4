foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set source_stage $::env(FLOW_VIEW_SOURCE)
set view $::env(FLOW_VIEW)
set views_dir $flow_dir/views
file mkdir $views_dir

if {$view eq "lef"} {
    read_libraries SS
    read_db [stage_file $source_stage odb]
    write_block_abstract $views_dir/$design.lef $reserved_layer $pin_strip_closed_layers
} else {
    set sdc [sdc_without_drivers $flow_sdc $views_dir/${design}_$view.sdc]
    load_stage $source_stage $view $sdc
    if {[string index $source_stage 0] >= 5} {
        read_routed_parasitics $flow_dir/${source_stage}_$view.spef $view
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
}
