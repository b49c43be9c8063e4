# the block's constraints without set_driving_cell, which a timing model
# would count into every arc from a port
proc sdc_without_drivers {sdc copy} {
    set channel [open $sdc r]
    set lines [split [read $channel] \n]
    close $channel
    set channel [open $copy w]
    foreach line $lines {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $channel $line
        }
    }
    close $channel
    return $copy
}

# the abstract states what the parent may use on the reserved layer: the bands
# stay open, and the rest of the layer is obstructed but for a strip along the
# pin edge where the parent reaches the pins
proc write_block_abstract {path layer_name {pin_strip 1.0}} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set open {}
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend open [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    set die [[block] getDieArea]
    set x1 [expr {[$die xMax] - [dbu $pin_strip]}]
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $open] {
        lassign $span low high
        if {$low > $y} {
            odb::dbObstruction_create [block] $layer [$die xMin] $y $x1 $low
        }
        set y [expr {max($y, $high)}]
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create [block] $layer [$die xMin] $y $x1 [$die yMax]
    }
    write_abstract_lef $path
}
