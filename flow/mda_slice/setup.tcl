set design mda_slice
set flow_dir $::env(FLOW_DIR)
set netlist $flow_dir/synth/mda_slice.v
set flow_sdc $::env(FLOW_SDC)
set func_sdc [file rootname $flow_sdc]_func.sdc
set shift_sdc [file rootname $flow_sdc]_shift.sdc
set flow_vt $::env(FLOW_VT)
set vt_tag [string index [lindex $flow_vt 0] 0]

# cells the layout keeps out: the kit's small xp cells, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# floorplan
set utilization 0.63
set aspect [expr {194.0 / 149.0}]
set core_margin 0.54
set tap_distance 25
set macro_halo 0.54
set macro_keepout 2.0
set edge_channel 6.0
set memory_channel 10.0
set pair_gap 0.036
set row_min_width 5.0
set pin_guard_width 0.12

# power grid and the third of the M6 tracks left to the top
set m5_width 0.12
set m5_pitch 1.35
set m6_width 0.16
set m6_row_width 0.288
set m6_pitch 5.4
set m6_band 3.712
set m6_band_pitch 10.8
set reserved_layer M6
# layers closed in the abstract along the pin edge, between and beside the M4 and M6 pins
set pin_strip_closed_layers {M1 M2 M3 M5}
set macro_power {fakeregfile_128x64 0.0018 fakeregfile_64x64 0.0012}
set ir_limit_pct 0.5

# scan
set scan_max_length 800
set scan_exclude {*u_sync*}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.90
# the router's own repair settings, kept with the tools
set repair_hook tools/hooks/repair.tcl
# the scan_en tree: its port buffer, and the share of the slew limit that its placed estimate keeps in hand
set scan_en_port_buffer BUFx4_ASAP7_75t_$vt_tag
set scan_en_slew_margin 35
set setup_margin 10

# clock tree and routing
set timing_corners {SS FF}
set hold_margin 0
set eco_hold_margin 6
set route_adjustment 0.10
set route_iterations 64
set eco_route_rounds 3
set fillers {}
foreach vt $flow_vt {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${name}_ASAP7_75t_[string index $vt 0]
    }
}
set cell_gds [lmap vt $flow_vt {string cat $kit_dir/gds/asap7sc7p5t_28_ [string index $vt 0] _220121a.gds}]
