# free tracks along one edge, skipping supply straps of the same layer
proc edge_tracks {edge layer_name} {
    set layer [[[block] getTech] findLayer $layer_name]
    set grid [[block] findTrackGrid $layer]
    set die [[block] getDieArea]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
        set edge_at [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    } else {
        set tracks [$grid getGridY]
        set edge_at [expr {$edge eq "east" ? [$die xMax] : [$die xMin]}]
    }
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[[block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} {
                    continue
                }
                if {$edge in {north south}} {
                    if {[$box yMin] <= $edge_at && [$box yMax] >= $edge_at} {
                        lappend taken [list [$box xMin] [$box xMax]]
                    }
                } elseif {[$box xMin] <= $edge_at && [$box xMax] >= $edge_at} {
                    lappend taken [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set free {}
    foreach track $tracks {
        set clear 1
        foreach span $taken {
            if {$track > [lindex $span 0] - $margin && $track < [lindex $span 1] + $margin} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    return $free
}

# ports in the given order, one every second free track, centred on a point of the edge
proc place_pin_group {edge layer_name centre_um ports} {
    global dbu
    set tracks [edge_tracks $edge $layer_name]
    set slots [expr {2 * [llength $ports]}]
    set centre [expr {round($centre_um * $dbu)}]
    set first 0
    while {$first < [llength $tracks] && [lindex $tracks $first] < $centre} {
        incr first
    }
    set first [expr {max(0, $first - $slots / 2)}]
    if {$first + $slots > [llength $tracks]} {
        error "edge $edge has no room for [llength $ports] pins at $centre_um um"
    }
    set die [[block] getDieArea]
    set index $first
    foreach port $ports {
        set track [expr {[lindex $tracks $index] / double($dbu)}]
        switch $edge {
            north {set location [list $track [expr {[$die yMax] / double($dbu)}]]}
            south {set location [list $track [expr {[$die yMin] / double($dbu)}]]}
            east {set location [list [expr {[$die xMax] / double($dbu)}] $track]}
            west {set location [list [expr {[$die xMin] / double($dbu)}] $track]}
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        incr index 2
    }
}

proc scan_bits {first last} {
    set ports {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend ports scan_in\[$bit\] scan_out\[$bit\]
    }
    return $ports
}

# scan chains of the north rows and the top's own leave by the north strip, the rest by the south strip
set slice_chains [llength [lsearch -all [lmap term [[[lindex $slices 0] getMaster] getMTerms] {$term getName}] scan_in*]]
set scan_width [llength [port_bits scan_in*]]
set north_chain_last [expr {3 * $slice_chains - 1}]
set south_chain_last [expr {6 * $slice_chains - 1}]

# the top's own core_clk chains are stitched in bands from south to north after the first axi_clk chain,
# so the southern half leaves by the south strip
set own_south_last [expr {$scan_first + ($scan_chains - 2) / 2}]

# pin table: edge, layer, centre, ports in order. core_clk enters at the head of the spine, where its
# trunk starts: the trunk runs south along the spine's centre line, which every row stage and the clock
# pins of all six slices face, so each branch reaches as far east as west.
set spine_x [expr {$die_width / 2}]
set north_strip_y [expr {$die_height - $strip_height / 2}]
set south_strip_y [expr {$strip_height / 2}]
set pin_table [list \
    north $pin_layer_vertical $spine_x [concat [port_bits feed0_*] [port_bits feed1_*] core_clk core_rst_n [port_bits feed2_*] [port_bits feed3_*]] \
    south $pin_layer_vertical $spine_x [concat req_valid req_ready [port_bits req_header*] [port_bits req_data*]] \
    east $pin_layer_horizontal $north_strip_y [concat axi_clk axi_rst_n [port_bits s_axi_aw*] [port_bits s_axi_w*] [port_bits s_axi_b*] \
        [port_bits s_axi_ar*] [port_bits s_axi_r*] tod_clk tod_rst_n [port_bits tod_time*]] \
    west $pin_layer_horizontal $north_strip_y [concat scan_en [scan_bits 0 $north_chain_last] \
        [scan_bits $scan_first $scan_first] [scan_bits [expr {$own_south_last + 1}] [expr {$scan_width - 1}]]] \
    west $pin_layer_horizontal $south_strip_y [concat [scan_bits [expr {$north_chain_last + 1}] $south_chain_last] \
        [scan_bits [expr {$scan_first + 1}] $own_south_last]]]

suppress_message PPL 70
foreach {edge layer centre ports} $pin_table {
    place_pin_group $edge $layer $centre $ports
}

set unplaced [lmap term [[block] getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} || [$term getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$term getName]}
}]
if {[llength $unplaced] > 0} {
    error "ports left out of the pin table: $unplaced"
}
