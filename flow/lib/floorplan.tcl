set row_height 0.27
set site_width 0.054

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc macro_insts {{master_pattern *}} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# with scan_twins, flops count at the size of the scan flops they become
proc std_cell_area {{scan_twins 0}} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} {
            continue
        }
        if {$scan_twins && [regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} [$master getName] -> drive vt]} {
            set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# core side lengths for a utilization of cells, taps and macros over the core,
# with the flops at the size of their scan twins; taps are counted at two end
# caps and one tap per tap_distance in every row
proc core_size {utilization aspect tap_distance} {
    global row_height
    set macro_area 0.0
    foreach inst [macro_insts] {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    }
    set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
    set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
    set cells [std_cell_area 1]
    set area [expr {($cells + $macro_area) / $utilization}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set width [expr {sqrt($area / $aspect)}]
        set height [expr {$width * $aspect}]
        set taps [expr {$height / $row_height * (2 + $width / $tap_distance)}]
        set area [expr {($cells + $macro_area + $taps * $tap_area) / $utilization}]
    }
    set width [expr {sqrt($area / $aspect)}]
    puts [format "core: cells %.0f um2, macros %.0f um2, taps about %.0f um2 at %.0f%%: %.1f x %.1f um" \
        $cells $macro_area [expr {$taps * $tap_area}] [expr {100 * $utilization}] $width [expr {$width * $aspect}]]
    return [list $width [expr {$width * $aspect}]]
}

proc place_macro_at {inst x y orient} {
    global site_width row_height
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $y $row_height]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# routing blockages on one layer in bands across the block, left to the parent; they run from edge to
# edge of the die, so that no wire of the block takes a band's track in the margin or the pin strip
proc reserve_layer_bands {layer_name width pitch offset} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set core [[block] getCoreArea]
    set die [[block] getDieArea]
    set bands 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set y [expr {[microns [$core yMin]] + $offset}]} {$y + $width <= [microns [$core yMax]]} {set y [expr {$y + $pitch}]} {
            odb::dbObstruction_create [block] $layer [$die xMin] [dbu $y] [$die xMax] [dbu [expr {$y + $width}]]
            incr bands
        }
    } else {
        for {set x [expr {[microns [$core xMin]] + $offset}]} {$x + $width <= [microns [$core xMax]]} {set x [expr {$x + $pitch}]} {
            odb::dbObstruction_create [block] $layer [dbu $x] [$die yMin] [dbu [expr {$x + $width}]] [$die yMax]
            incr bands
        }
    }
    puts [format "%s: %d reserved bands of %.2f um every %.2f um (%.1f%% of the tracks)" \
        $layer_name $bands $width $pitch [expr {100.0 * $width / $pitch}]]
}

# spans of one layer taken by supply wires and blockages, across a horizontal layer's tracks
proc taken_spans {layer_name} {
    set spans {}
    foreach net [[block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
                }
            }
        }
    }
    foreach obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer_name} {
            lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    return $spans
}

# free track positions of a horizontal layer within [low, high], every step tracks
proc free_tracks {layer_name low high step clearance} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set taken [taken_spans $layer_name]
    set tracks {}
    set index 0
    foreach y [$grid getGridY] {
        set y [microns $y]
        if {$y < $low || $y > $high} {
            continue
        }
        if {$index % $step == 0} {
            set free 1
            foreach span $taken {
                if {$y > [lindex $span 0] - $clearance && $y < [lindex $span 1] + $clearance} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend tracks $y
            }
        }
        incr index
    }
    return $tracks
}

proc port_bits {pattern} {
    set bits {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend bits $name
        }
    }
    return [lsort -dictionary $bits]
}

# pins of the port groups, in order from north to south, on the east or west
# edge, centred on centre_y, on horizontal layers given with the step in
# tracks between their pins
proc place_edge_pins {edge groups layer_steps centre_y} {
    set die [[block] getDieArea]
    set names {}
    foreach group $groups {
        lappend names {*}[port_bits $group]
    }
    set count [llength $names]
    set x [expr {$edge eq "east" ? [microns [$die xMax]] : [microns [$die xMin]]}]

    # widen the window until the free tracks of all layers hold the pins
    set half 2.0
    while {1} {
        set slots {}
        foreach {layer step} $layer_steps {
            foreach y [free_tracks $layer [expr {$centre_y - $half}] [expr {$centre_y + $half}] $step 0.1] {
                lappend slots [list $y $layer]
            }
        }
        if {[llength $slots] >= $count || $half > [microns [$die dy]] / 2} {
            break
        }
        set half [expr {$half * 1.1}]
    }
    if {[llength $slots] < $count} {
        error "place_edge_pins: $count pins, [llength $slots] free tracks"
    }

    # keep the slots nearest the centre, then hand them out from north to south
    set slots [lsort -real -index 0 -decreasing $slots]
    set surplus [expr {[llength $slots] - $count}]
    set slots [lrange $slots [expr {$surplus / 2}] [expr {$surplus / 2 + $count - 1}]]
    foreach name $names slot $slots {
        lassign $slot y layer
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    lassign [lindex $slots 0] top
    lassign [lindex $slots end] bottom
    puts [format "pins: %d on the %s edge from y %.2f to %.2f on %s" $count $edge $bottom $top [dict keys $layer_steps]]
}

# the smallest step that keeps a macro on the site grid and its pins at one
# offset to the tracks of a layer
proc track_site_step {layer_name} {
    global site_width
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    set site [dbu $site_width]
    set a $pitch
    set b $site
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return [microns [expr {$pitch * $site / $a}]]
}

# a routing blockage on one layer along the edge of each macro that holds its
# signal pins, so that the pins are reached from beside the macro and no
# via lands on them from passing wires above
proc guard_pin_edges {insts layer_name width} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set half [dbu [expr {$width / 2}]]
    foreach inst $insts {
        set xs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL"} {
                set box [$iterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set edge [expr {[tcl::mathfunc::min {*}$xs] < $centre ? [$box xMin] : [$box xMax]}]
        odb::dbObstruction_create [block] $layer [expr {$edge - $half}] [$box yMin] [expr {$edge + $half}] [$box yMax]
    }
}
