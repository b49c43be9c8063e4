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

# the abstract leaves the reserved bands open: drop their blockages first
proc write_block_abstract {path layer_name} {
    foreach obstruction [[block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $path
}
