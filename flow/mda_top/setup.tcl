set design mda_top
set flow_dir $::env(FLOW_DIR)
set netlist $flow_dir/synth/mda_top.v
set flow_sdc $::env(FLOW_SDC)
set flow_vt $::env(FLOW_VT)
set vt_tag [string index [lindex $flow_vt 0] 0]

# the six slices as hardened blocks
set slice_master mda_slice
set slice_views $::env(SLICE_VIEWS)
lappend block_lefs $slice_views/$slice_master.lef
foreach corner {SS TT FF} {
    lappend block_libs($corner) $slice_views/${slice_master}_$corner.lib
}

# cells the layout keeps out: the kit's small xp cells, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
set strip_height 40.0
set channel_height 10.0
set slice_halo 2.0
set slice_layers {M1 M2 M3 M4 M5 M6}
set slice_pin_layers {M4 M6}
set pin_edge_strip 0.1
set tap_distance 25
set feed_wires [expr {4 * (269 + 2)}]
set chain_wires [expr {512 + 8 + 3 + 2}]
set spine_tracks_per_um 34.0
set spine_wire_share 0.6
set spine_min_width 50.0
set top_utilization 0.25
set ingress_width 200.0
set link_width 100.0
set registers_width 60.0

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set m7_strap {width 0.544 pitch 10.8}
set mesh_strap {width 2.0 pitch 10.0}
set bump_pitch 40.0
set bump_pad 16.0
set bump_points 4

# scan: the synchronizers stay out of the chains
set scan_max_length 800
set scan_first 192
set scan_chains 24
set scan_exclude {*_sync.*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement, repaired and reported with scan held off; hold is repaired in both modes
set place_density 0.55
# the scan_en tree: its port buffer, and the share of the slew limit that its placed estimate keeps in hand
set scan_en_port_buffer BUFx4_ASAP7_75t_$vt_tag
set scan_en_slew_margin 35
# its leaves: a buffer for each square of enables, as the clock tree's leaves are sized
set scan_en_leaf_side 15.0
set scan_en_leaf_loads 16
set scan_en_leaf_buffer BUFx4_ASAP7_75t_$vt_tag
# the router's own repair settings, kept with the tools
set effort_hook tools/hooks/effort.tcl
set repair_hook tools/hooks/repair.tcl
set setup_margin 10
set func_sdc [file rootname $flow_sdc]_func.sdc
set shift_sdc [file rootname $flow_sdc]_shift.sdc

# clock tree: a trunk of repeaters down the spine, a tap buffer per unit, trees below the taps
set trunk_buffer BUFx16f_ASAP7_75t_$vt_tag
set trunk_step 60.0
set tap_buffer BUFx12f_ASAP7_75t_$vt_tag
set tap_offset 3.0
set tree_buffers [lmap size {4 6f 8 12f} {string cat BUFx${size}_ASAP7_75t_ $vt_tag}]
set clock_max_skew 25
set clock_pad_buffer BUFx4_ASAP7_75t_$vt_tag
set clock_pad_step 25.0
set clock_pad_limit 24

# clock tree and routing
# setup at the slow corner and hold at the fast one, each in a session of its own, since one session of
# both corners mixes their clock latencies into the port budgets and over-repairs hold at the ports
set setup_corner SS
set hold_corner FF
set hold_margin 2
set route_adjustment 0.15
set route_iterations 64

# routed repair. The hold margin covers what the later steps take back: in run G5 the ECO repaired hold at
# FF to +1.0 ps, the setup rounds and routes after it left -4.6 ps in the flow's extraction, and sign-off read
# -5.2 ps, so 6.2 ps went after the repair; 7 ps keeps the path above zero.
set eco_hold_margin 7
set eco_slew_margin 25
# a second round takes the nets of the markers that the first round's iterations left
set eco_route_rounds 2
set eco_route_iterations 16
# fill of both thresholds, since a gap takes the implant of the cells beside it
set fillers {}
foreach vt $flow_vt {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_[string index $vt 0]
    }
}
set cell_gds [lmap vt $flow_vt {string cat $kit_dir/gds/asap7sc7p5t_28_ [string index $vt 0] _220121a.gds}]
