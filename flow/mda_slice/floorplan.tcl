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
# faces a vertical channel that opens toward the lane's logic.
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

# the memory array stands on the west edge; between it and the port block
# the port nets run up and down to the band between the lanes
set macro_width [expr {ceil(8.36 / $site_width) * $site_width}]
set pair_pitch [expr {ceil((2 * $macro_width + $pair_channel) / $site_width) * $site_width}]
set array_left [snap [expr {$core_margin + $edge_channel}] $site_width]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
foreach inst [macro_insts fakeregfile_*] {
    lassign [memory_lane_word $inst] lane word
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$array_left + ($word / 2) * $pair_pitch + ($word % 2) * $macro_width}]
    set book [string match *128x64 [[$inst getMaster] getName]]
    if {$lane == 0} {
        set book_y [expr {floor(($core_top - 33.6) / $row_height) * $row_height}]
        set y [expr {$book ? $book_y : floor(($book_y - $height) / $row_height) * $row_height}]
        set orient [expr {$word % 2 ? "MY" : "R0"}]
    } else {
        set book_y $core_bottom
        set y [expr {$book ? $book_y : ceil(($book_y + 33.6) / $row_height) * $row_height}]
        set orient [expr {$word % 2 ? "R180" : "MX"}]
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

# taps; rows stop a channel's width from the memories' pin edges, so the
# channels hold no row pieces that would lack taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$vt_tag -endcap_master TAPCELL_ASAP7_75t_$vt_tag \
    -halo_width_x $edge_channel -halo_width_y $macro_halo -row_min_width $row_min_width

block_power_grid $m5_pitch $m6_pitch $m6_offset $macro_halo

# a third of M6 between the supply straps is left to the top's buses
reserve_layer_bands $reserved_layer $m6_band $m6_pitch [expr {$m6_offset + 0.672 + (($m6_pitch - 0.672) - $m6_band) / 2}]

# ports on the east edge at mid-height, lane 0 above lane 1
set port_order {
    upd0_valid upd0_ready upd0_data* pub0_valid pub0_ready pub0_index* pub0_line*
    cfg_enable cfg_idle core_rst_n core_clk scan_en scan_in* scan_out*
    pub1_line* pub1_index* pub1_ready pub1_valid upd1_data* upd1_ready upd1_valid
}
place_edge_pins east $port_order {M4 M6} [expr {$die_height / 2}] 2
