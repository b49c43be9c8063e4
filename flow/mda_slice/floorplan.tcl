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

# port logic: the input buffers and publish registers in a block along the east edge
set port_block_x [fence_registers_east port_logic {*u_input* *u_publish.*} $port_block_density]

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
    set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $macro_halo}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $macro_halo}]
    create_blockage -region [list $x0 [expr {max($core_bottom, $y0)}] [expr {min($port_block_x, $x1)}] [expr {min($core_top, $y1)}]]
}

# taps; rows stop a channel's width from the memories, so the channels hold
# no row pieces that would lack taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
    -halo_width_x $edge_channel -halo_width_y $macro_halo -row_min_width $row_min_width

block_power_grid $m5_pitch $m6_pitch $m6_offset $macro_halo

# memory pins are reached on M4 from the channels; M5 wires running along a
# pin edge dropped vias onto the pins and left hundreds of spacing faults
guard_pin_edges [macro_insts fakeregfile_*] M5 $pin_guard_width

# a third of M6 between the supply straps is left to the top's buses; the
# bands sit midway between the strap pairs (0.672 um each)
set strap_pair 0.672
reserve_layer_bands $reserved_layer $m6_band $m6_pitch [expr {$m6_offset + $strap_pair + ($m6_pitch - $strap_pair - $m6_band) / 2}]

# ports on the east edge at mid-height, lane 0 above lane 1; M4 pins on every
# track keep the span short, since the port nets must climb to the band
# between the lanes beside the memories
set port_order {
    upd0_valid upd0_ready upd0_data* pub0_valid pub0_ready pub0_index* pub0_line*
    cfg_enable cfg_idle core_rst_n core_clk scan_en scan_in* scan_out*
    pub1_line* pub1_index* pub1_ready pub1_valid upd1_data* upd1_ready upd1_valid
}
place_edge_pins east $port_order {M4 1 M6 2} [expr {$die_height / 2}]
