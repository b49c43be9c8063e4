# outline from the synthesized cells and the memories
lassign [core_size $utilization $aspect $tap_distance] core_width core_height
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# memories: lane 0 in the north half, lane 1 in the south half. Each lane's
# book row lies on its outer edge with the queue row inside it, memory k of
# both rows in column k. Columns pair up back to back, so every pin edge
# faces a vertical channel that opens toward the lane's logic; the outer
# channels carry the port nets' wires between the pins and the band too.
proc memory_lane_word {inst} {
    set name [$inst getName]
    if {![regexp {u_lane([01])} $name -> lane] || ![regexp {g_word\\?\[([0-7])} $name -> word]} {
        error "memory $name: no lane and word in its name"
    }
    # a single lane serves both banks: bank 1 takes the south half
    if {[regexp {g_bank\\?\[1} $name]} {
        set lane 1
    }
    return [list $lane $word]
}

# columns whose pins face west start on a common step of the sites and the
# M5 tracks
set column_step [track_site_step M5]
set book_master [[ord::get_db] findMaster fakeregfile_128x64]
set book_height [microns [$book_master getHeight]]
# the two of a pair stand one spacing apart: their full-width blockages on
# M1 to M3 may neither touch nor come closer than the layers' spacing
set macro_width [expr {ceil(([microns [$book_master getWidth]] + $pair_gap) / $site_width) * $site_width}]
set pair_pitch [expr {ceil((2 * $macro_width + $memory_channel) / $column_step) * $column_step}]
set array_left [expr {ceil(($core_margin + $edge_channel) / $column_step) * $column_step}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
foreach inst [macro_insts fakeregfile_*] {
    lassign [memory_lane_word $inst] lane word
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$array_left + ($word / 2) * $pair_pitch + ($word % 2) * $macro_width}]
    set pins_east [expr {$word % 2 == 1}]
    set book [string match *128x64 [[$inst getMaster] getName]]
    if {$lane == 0} {
        set book_y [expr {floor(($core_top - $book_height) / $row_height) * $row_height}]
        set y [expr {$book ? $book_y : floor(($book_y - $height) / $row_height) * $row_height}]
        set orient [expr {$pins_east ? "MY" : "R0"}]
    } else {
        set book_y $core_bottom
        set y [expr {$book ? $book_y : ceil(($book_y + $book_height) / $row_height) * $row_height}]
        set orient [expr {$pins_east ? "R180" : "MX"}]
    }
    place_macro_at $inst $x $y $orient
}

# keep-outs: the channels between the memory columns and those at both ends
# of the array stay free of cells
foreach lane {0 1} {
    set boxes {}
    foreach inst [macro_insts fakeregfile_*] {
        if {[lindex [memory_lane_word $inst] 0] == $lane} {
            lappend boxes [macro_box $inst]
        }
    }
    set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $edge_channel}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $edge_channel}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $macro_keepout}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $macro_keepout}]
    create_blockage -region [list $x0 [expr {max($core_bottom, $y0)}] $x1 [expr {min($core_top, $y1)}]]
}

# taps; rows stop a channel's width from the memories, so the channels hold
# no row pieces that would lack taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
    -halo_width_x $edge_channel -halo_width_y $macro_keepout -row_min_width $row_min_width

# supply grid: each memory draws its current through the vias from the M6
# straps down to its M4 pins, so the M6 pairs over the memory rows are wider
# and take more cuts. Over the band they stay narrow, because the buses to the
# east edge need those tracks. The pairs lie evenly between the core's edges.
set rows {}
foreach lane {0 1} {
    set boxes [lmap inst [macro_insts fakeregfile_*] {expr {[lindex [memory_lane_word $inst] 0] == $lane ? [macro_box $inst] : [continue]}}]
    lappend rows [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}
set narrow_pair [expr {2 * $m6_width + 0.096}]
set m6_offset [expr {($core_height - $narrow_pair - floor(($core_height - $narrow_pair) / $m6_pitch) * $m6_pitch) / 2}]
set m6_sets {}
for {set y [expr {$core_margin + $m6_offset}]} {$y + $narrow_pair <= $core_top} {set y [expr {$y + $m6_pitch}]} {
    set width $m6_width
    foreach {bottom top} $rows {
        if {$y >= $bottom && $y + 2 * $m6_row_width + 0.096 <= $top} {
            set width $m6_row_width
        }
    }
    if {[llength $m6_sets] > 0 && [lindex $m6_sets end-1] == $width} {
        lset m6_sets end [expr {[lindex $m6_sets end] + 1}]
    } else {
        lappend m6_sets $width 1
    }
}
block_power_grid $m5_width $m5_pitch $m6_sets $m6_pitch $m6_offset $macro_halo
puts "supply grid: M6 pairs from [format %.3f $m6_offset] um, sets $m6_sets"

# memory pins are reached on M4 from the channels; M5 wires running along a
# pin edge dropped vias onto the pins and left hundreds of spacing faults
guard_pin_edges [macro_insts fakeregfile_*] M5 $pin_guard_width

# a third of M6 is left to the top's buses, one band in every second gap
# between the strap pairs
reserve_layer_bands $reserved_layer $m6_band $m6_band_pitch [expr {$m6_offset + $m6_pitch / 2 + $narrow_pair / 2 - $m6_band / 2}]

# ports on the east edge at mid-height, lane 0 above lane 1; pins on every
# second M4 and M6 track keep the span short, since the port nets must climb to
# the band between the lanes beside the memories
set port_order {
    upd0_valid upd0_ready upd0_data* pub0_valid pub0_ready pub0_index* pub0_line*
    cfg_enable cfg_idle core_rst_n core_clk scan_en scan_in* scan_out*
    pub1_line* pub1_index* pub1_ready pub1_valid upd1_data* upd1_ready upd1_valid
}
place_edge_pins east $port_order {M4 2 M6 2} [expr {$die_height / 2}]
