foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_slice/setup.tcl
set_thread_count $::env(FLOW_THREADS)

read_libraries SS
read_db [stage_file 7_m6 odb]

# the abstract opens each band with the room beside it that the slice keeps free of metal: the slice's wires
# keep the wide-metal spacing from the band's blockage
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set keep [$layer getSpacing [dbu 1.0] 0]
set bands [lmap obstruction [[block] getObstructions] {
    expr {[[$obstruction getBBox] getTechLayer] eq $layer ? $obstruction : [continue]}
}]
foreach obstruction $bands {
    set box [$obstruction getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create [block] $layer $x1 [expr {$y1 - $keep}] $x2 [expr {$y2 + $keep}]
}
puts "abstract: [llength $bands] bands opened with [microns $keep] um on each side"

file mkdir $flow_dir/views
write_block_abstract $flow_dir/views/$design.lef $reserved_layer $pin_strip_closed_layers
