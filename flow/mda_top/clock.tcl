# the tree is routed on M4 to M7: price it by M5, not by the kit's average clock wire
set_wire_rc -clock -layer M5

proc place_clock_cell {master_name name x y} {
    global site_width row_height
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [dbu [snap $x $site_width]] [dbu [snap $y $row_height]]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive_net {inst net} {
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create [block] [$inst getName]]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}

# core_clk taps: the ingress strip, each row's stage at its slices' mid-height (where the slices' clock
# pins are), and the link arbiter's strip
set die [[block] getDieArea]
set spine_x [expr {[microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
set die_top [microns [$die yMax]]
set taps [list ingress [expr {$die_top - $strip_height / 2}]]
set row_centres [lsort -real -decreasing -unique [lmap inst [macro_insts $slice_master] {
    lassign [macro_box $inst] - y1 - y2
    expr {($y1 + $y2) / 2}
}]]
foreach centre $row_centres {
    lappend taps row[llength [lsearch -all -inline -glob $taps row*]] $centre
}
lappend taps link [expr {$strip_height / 2}]

# The trunk runs south from the core_clk pin down the spine's centre line, with a repeater at least every
# trunk_step and one at each tap. Each tap buffer beside it drives its unit's tree.
set clock_net [[[block] findBTerm core_clk] getNet]
set sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_net $clock_net
set y $die_top
set stage 0
set tap_nets {}
foreach {unit tap_y} $taps {
    set steps [expr {max(1, int(ceil(($y - $tap_y) / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set at [expr {$y - ($y - $tap_y) * $step / $steps}]
        set repeater [place_clock_cell $trunk_buffer core_clk_trunk_$stage $spine_x $at]
        set trunk_net [drive_net $repeater $trunk_net]
        incr stage
    }
    set y $tap_y
    set tap [place_clock_cell $tap_buffer core_clk_tap_$unit [expr {$spine_x + $tap_offset}] $tap_y]
    dict set tap_nets $unit [drive_net $tap $trunk_net]
}

# every sink goes to the tap nearest to it along the spine
dict for {unit net} $tap_nets {
    set moved($unit) 0
}
foreach iterm $sinks {
    set sink_y [microns [lindex [inst_centre [$iterm getInst]] 1]]
    set nearest ""
    foreach {unit tap_y} $taps {
        if {$nearest eq "" || abs($sink_y - $tap_y) < $distance} {
            set nearest $unit
            set distance [expr {abs($sink_y - $tap_y)}]
        }
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $nearest]
    incr moved($nearest)
}
foreach {unit tap_y} $taps {
    puts [format "clock: core_clk tap %-7s at y %6.1f um, %5d sinks" $unit $tap_y $moved($unit)]
}
puts "clock: core_clk trunk of $stage repeaters ($trunk_buffer)"

# The tree builder keeps the trunk and the taps and builds every tree below them, balancing the taps against
# each other and the slices' clock pins against their own insertion delay. Clock gates are copied next to
# their registers, because a gate that drives a whole row's bus from one place left 300 ps of skew.
foreach inst [[block] getInsts] {
    if {[string match core_clk_t* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
detailed_placement

clock_tree_synthesis \
    -buf_list $tree_buffers \
    -root_buf $tap_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -clone_clock_gates

# axi_clk is timed against core_clk as a synchronous clock, but its own tree is far shallower: it is held
# back at its root by buffers until its registers' mean arrival meets core_clk's
proc mean_register_arrival {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] != 1} {
            continue
        }
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock_name} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_root [[[block] findBTerm axi_clk] getNet]
for {set pad 0} {$pad < $clock_pad_limit} {incr pad} {
    set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival axi_clk]}]
    if {$gap < $clock_pad_step / 2} {
        break
    }
    insert_buffer -buffer_cell $clock_pad_buffer -net [$axi_root getName] -buffer_name axi_clk_pad -net_name axi_clk_pad
    estimate_parasitics -placement
}
puts [format "clock: axi_clk held back by %d buffers, mean arrival %.1f ps against core_clk's %.1f ps" \
    $pad [mean_register_arrival axi_clk] [mean_register_arrival core_clk]]
