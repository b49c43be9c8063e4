foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set corner $::env(FLOW_CORNER)
set source_stage $::env(FLOW_SPEF_SOURCE)
set spef $::env(FLOW_SPEF)
read_libraries $corner
read_db [stage_file $source_stage odb]

# nets named like their driver, renamed as the final stage renames them, so that the SPEF matches its netlist
foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] ne "NULL"} {
        $net rename ${name}_out
    }
}

# The kit has one rule set (rcx_patterns.rules), so every corner gets the same RC and only the cells'
# corner differs. Each corner is still written in a session of its own, read with that corner's libraries.
set extract_options [expr {[info exists ::env(FLOW_EXTRACT_OPTIONS)] ? $::env(FLOW_EXTRACT_OPTIONS) : ""}]
extract_parasitics {*}$extract_options -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir [file dirname $spef]
write_spef $spef
puts "spef: $design from $source_stage at $corner, [llength [[block] getNets]] nets, [file size $spef] bytes"
