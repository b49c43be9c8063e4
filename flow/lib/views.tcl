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
# pin edge where the parent reaches the pins. On the layers between the pin
# layers the strip is obstructed to the edge, so that the parent reaches each
# pin on the pin's own layer from outside the block and sets its first via
# down in its own area: a via dropped on a pin inside the block faces the vias
# on the neighbouring pins, one track away, and cannot meet cut spacing.
proc write_block_abstract {path layer_name closed_layers {pin_strip 1.0}} {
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
    foreach name $closed_layers {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $name] $x1 [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef $path
}
