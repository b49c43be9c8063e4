foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
source flow/mda_top_eco/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 7_eco $setup_corner $func_sdc

# the clock trunk's nets carry their drivers' names, which a netlist reader takes for a clash
foreach net [[block] getNets] {
    set name [$net getName]
    if {[[block] findInst $name] ne "NULL"} {
        $net rename ${name}_out
    }
}
set final_dir $flow_dir/final
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# the cells that the release's layout did not have, for the picture
set channel [open $flow_dir/new_cells.txt w]
foreach inst [[block] getInsts] {
    if {![is_start_cell $inst] && ![is_fill [$inst getMaster]]} {
        puts $channel [$inst getName]
    }
}
close $channel

extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
report_stage 8_final 20
