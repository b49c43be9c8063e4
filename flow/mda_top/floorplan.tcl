set here [file dirname [info script]]
set dbu [[block] getDefUnits]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc slice_index {inst} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "slice [$inst getName] has no index"
    }
    return $index
}

# die from the slice outline, the spine's tracks and the top's own cells
set slices [lsort -command {apply {{a b} {expr {[slice_index $a] - [slice_index $b]}}}} [macro_insts $slice_master]]
if {[llength $slices] != 6} {
    error "floorplan: [llength $slices] slices, 6 planned"
}
lassign [macro_box [lindex $slices 0]] - - slice_width slice_height
set cell_area [std_cell_area]
set core_height [expr {3 * $slice_height + 2 * $channel_height + 2 * $strip_height}]
set spine_by_tracks [expr {($feed_wires + $chain_wires) / ($spine_tracks_per_um * $spine_wire_share)}]
set spine_by_area [expr {($cell_area / $top_utilization - 4 * $strip_height * $slice_width) / $core_height}]
set spine_width [snap_up [tcl::mathfunc::max $spine_by_tracks $spine_by_area $spine_min_width] $site_width]
set die_width [expr {2 * $slice_width + $spine_width}]
set die_height [snap_up $core_height $row_height]
puts [format "die: slice %.2f x %.2f um" $slice_width $slice_height]
puts [format "die: spine by tracks (%d + %d) wires / (%.0f tracks/um x %.2f) = %.1f um" \
    $feed_wires $chain_wires $spine_tracks_per_um $spine_wire_share $spine_by_tracks]
puts [format "die: spine by area %.0f um2 of top cells at %.0f%%, less the strips = %.1f um" \
    $cell_area [expr {100 * $top_utilization}] $spine_by_area]
puts [format "die: spine %.2f um, strips %.1f um, channels %.1f um" $spine_width $strip_height $channel_height]
puts [format "die: %.2f x %.2f um, %.2f times as tall as wide" $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# two columns of three, row 0 to the north, the odd slices mirrored on the east;
# rows step on 0.192 um so that the slices' M4 and M6 pins stay on the top's tracks
set row_pitch [expr {$slice_height + $channel_height}]
set south_strip [expr {($die_height - 3 * $slice_height - 2 * $channel_height) / 2}]
foreach inst $slices {
    set index [slice_index $inst]
    set y [expr {floor(($south_strip + (2 - $index / 2) * $row_pitch) / 0.192) * 0.192}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list 0 $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$die_width - $slice_width}] $y] -orientation MY -exact
    }
    $inst setPlacementStatus FIRM
}

# no rows in the channels between stacked slices, which carry only wires
proc cut_rows_in {x1 y1 x2 y2} {
    foreach row [[block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        set left [expr {($x1 - [$box xMin]) / $step}]
        set right_start [expr {[$box xMin] + int(ceil(double($x2 - [$box xMin]) / $step)) * $step}]
        set right [expr {([$box xMax] - $right_start) / $step}]
        set x0 [$box xMin]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create [block] ${name}_a $site $x0 $y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create [block] ${name}_b $site $right_start $y $orient HORIZONTAL $right $step
        }
    }
}

foreach inst $slices {
    lassign [macro_box $inst] x1 y1 x2 y2
    foreach other $slices {
        lassign [macro_box $other] ox1 oy1 ox2 oy2
        if {$ox1 == $x1 && $oy1 > $y2 && $oy1 - $y2 < 2 * $channel_height} {
            cut_rows_in [dbu [expr {$x1 - $slice_halo}]] [dbu $y2] [dbu [expr {$x2 + $slice_halo}]] [dbu $oy1]
        }
    }
}

# the slices' tap master, since sign-off's well check takes as taps only masters that the top itself places
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

set_routing_layers -signal $signal_layers -clock $clock_layers

# The slices route M1 to M6 over their whole area, while their abstract may block only the shapes it holds.
# The top's grid keeps off these layers over the slices and for a halo beside them, so that its straps end
# clear of the slices' pins; its wires keep off them but for a strip along the pin edge.
proc slice_obstructions {slices layers margin strip} {
    set made {}
    foreach inst $slices {
        lassign [macro_box $inst] x1 y1 x2 y2
        if {[$inst getOrient] eq "MY"} {
            set x1 [expr {$x1 + $strip - $margin}]
        } else {
            set x2 [expr {$x2 - $strip + $margin}]
        }
        foreach layer $layers {
            lappend made [odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] \
                [dbu $x1] [dbu [expr {$y1 - $margin}]] [dbu $x2] [dbu [expr {$y2 + $margin}]]]
        }
    }
    return $made
}

set grid_keepouts [slice_obstructions $slices $slice_layers $slice_halo 0.0]
source $here/pdn.tcl
foreach obstruction $grid_keepouts {
    odb::dbObstruction_destroy $obstruction
}
# Only the pins themselves are left open, on their own layers, and M7 is closed over the slices too. The
# pins are then reached from the spine, and every via of their nets lands there. With a strip open along the
# pin edge the router took the slices' edge for the vertical runs that the spine lacked, stacking vias on the
# pins up to M6 and M7 over the slice, whose cuts and line ends faced those on the neighbouring pins.
slice_obstructions $slices [lmap layer $slice_layers {expr {$layer in $slice_pin_layers ? $layer : [continue]}}] 0.0 $pin_edge_strip
slice_obstructions $slices [concat [lmap layer $slice_layers {expr {$layer in $slice_pin_layers ? [continue] : $layer}}] M7] 0.0 0.0

source $here/pins.tcl

# placement regions by hierarchy: the ingress and the link arbiter at the spine's ends beside their pins,
# and the register file and time of day beside theirs. The row stages are not fenced: held in regions at
# their slices' mid-height, their registers piled up at the regions' edges toward the neighbouring rows, and
# the buses turning there overflowed the spine's vertical tracks.
proc place_units {name box patterns {exclude {}}} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [[block] getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[matches_any $inst_name $exclude]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "region $name: no cell matches $patterns"
    }
    puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f um" $name $members {*}$box]
}

# the scan twins go in before the regions are filled, since the swap makes new instances
swap_scan_flops scan_en $scan_exclude

set spine_left [expr {$slice_width + $slice_halo}]
set spine_right [expr {$die_width - $slice_width - $slice_halo}]
set north_strip_bottom [expr {$die_height - $strip_height + $slice_halo}]
set south_strip_top [expr {$strip_height - $slice_halo}]

# The register file's copies of the link arbiter's counters and of the drained bits stay out of its region:
# placed free, they settle between the counters at the south end and the read mux in the north-east corner,
# so that no one-cycle path runs the length of the die.
set status_copies {u_regfile.drained_q* u_regfile.drop_line_q* u_regfile.link_sequence_q*}
set centre [expr {$die_width / 2}]
place_units ingress [list [expr {$centre - $ingress_width / 2}] $north_strip_bottom [expr {$centre + $ingress_width / 2}] \
    $die_height] [list {feed\[*\].u_ingress.*}]
place_units link [list [expr {$centre - $link_width / 2}] 0 [expr {$centre + $link_width / 2}] $south_strip_top] {u_link.*}
place_units registers [list [expr {$die_width - $registers_width}] $north_strip_bottom $die_width $die_height] \
    {u_regfile.* u_time.*} $status_copies

# the regions of the cells on a net other than self; a free cell on it counts as the region "free"
proc net_groups {net self max_pins} {
    set groups {}
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_pins} {
        return $groups
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $self || [[$inst getMaster] isBlock]} {
            continue
        }
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            set group free
        }
        if {$group ni $groups} {
            lappend groups $group
        }
    }
    return $groups
}

# Synthesis names registers by hierarchy but not the gates between them, which would float free of their
# unit's region and stretch its paths. Pass by pass, a gate joins the region that all its loads are in, so that
# the logic in front of a unit's registers sits with them and whole cones follow.
proc fill_groups {passes max_pins} {
    for {set pass 0} {$pass < $passes} {incr pass} {
        set joined {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
                continue
            }
            set groups {}
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set groups [lsort -unique [concat $groups [net_groups [$iterm getNet] $inst $max_pins]]]
            }
            if {[llength $groups] == 1 && $groups ne "free"} {
                lappend joined $inst [lindex $groups 0]
            }
        }
        foreach {inst group} $joined {
            $group addInst $inst
        }
        puts [format "regions: pass %d, %d gates joined their unit's region" $pass [expr {[llength $joined] / 2}]]
        if {[llength $joined] == 0} {
            break
        }
    }
}
fill_groups 20 64
