foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set source_stage $::env(FLOW_FINAL_SOURCE)
read_libraries SS
read_db [stage_file $source_stage odb]

set final_dir $flow_dir/final
file mkdir $final_dir
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
puts "final: $design from $source_stage, [cell_count] cells, [format %.1f [expr {100 * [utilization]}]] % utilization"
