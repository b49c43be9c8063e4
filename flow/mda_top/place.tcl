foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
source flow/mda_top/scan.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 2_floorplan SS $func_sdc
set_dont_use $dont_use
source $effort_hook

# The scan ports carry the slice budget in this mode, and those that run from the west edge to the far side
# of the spine cannot meet it: repair goes on with every other end instead of stopping at them.
source $repair_hook
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# the top's own chains by place, then the cells they moved are placed again
stitch_top_chains scan_in scan_out $scan_max_length BUFx2_ASAP7_75t_$vt_tag $scan_first $scan_chains
global_placement -incremental -timing_driven -density $place_density

# a buffer on every port, so that no port meets logic directly; scan_en is held by case analysis in this
# mode, which the port buffering leaves out, so its buffer is inserted by name
buffer_ports -inputs -outputs

# The scan_en tree is designed here, as the clock trees are, and held through every later repair. The buffers
# that timing-driven placement gave it go first. Its leaves are placed by the enables' places, and repair
# builds the few nets above them with a slew margin for the slow corner's routed wires, which placement's
# estimate undercounts. Built by placement and repair alone, a BUFx2 drove 22 to 34 enables over 60 to 80 um,
# and the routed slew reached 0.36 to 0.40 ns against 0.32.
set placed_buffers [lmap net [buffer_tree_nets scan_en] {
    set driver [net_driver $net]
    expr {$driver ne "NULL" ? [[$driver getInst] getName] : [continue]}
}]
if {[llength $placed_buffers] > 0} {
    remove_buffers {*}$placed_buffers
}
puts "enable tree: [llength $placed_buffers] buffers of placement removed"
insert_buffer -buffer_cell $scan_en_port_buffer -net [get_nets scan_en] -buffer_name scan_en_port -net_name scan_en_buffered
set enables [lindex [lsort -integer -decreasing -index 1 [lmap net [buffer_tree_nets scan_en] {list $net [llength [$net getITerms]]}]] 0 0]
build_leaf_buffers $enables $scan_en_leaf_side $scan_en_leaf_loads $scan_en_leaf_buffer scan_en_leaf
estimate_parasitics -placement
repair_case_ports
repair_nets_alone [lmap net [buffer_tree_nets scan_en] {$net getName}] $scan_en_slew_margin
hold_buffer_tree scan_en
hold_port_buffers
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# legalizing moved some repair buffers far from their nets (up to 530 um): repair again from where they stand
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
connect_supplies
report_stage 3_place 20
save_stage 3_place
