foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

foreach lef [tech_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $netlist
link_design $design
read_sdc $flow_sdc
read_wire_values
set_dont_use $dont_use

source flow/$::env(FLOW_BLOCK)/floorplan.tcl

swap_scan_flops scan_en $scan_exclude
connect_supplies

report_stage 2_floorplan 0
save_stage 2_floorplan
