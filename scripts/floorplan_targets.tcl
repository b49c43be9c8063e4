# mda_slice
dict set targets mda_slice utilization_pct 63.0
dict set targets mda_slice utilization_tolerance_pct 2.0
dict set targets mda_slice keepout_um 2.0
dict set targets mda_slice pin_sides {* east}
dict set targets mda_slice sram_pairs_gap_um 0.5
dict set targets mda_slice chains 32
dict set targets mda_slice chain_flops_max 800
dict set targets mda_slice top_signal_layer M6
dict set targets mda_slice supply_layers {M1 M2 M6}
dict set targets mda_slice supply_top_layer M6
dict set targets mda_slice m6_free_min [expr {1.0 / 3}]
dict set targets mda_slice m6_from obstructions

# mda_top
dict set targets mda_top channel_max_um 12.0
dict set targets mda_top keepout_um 2.0
dict set targets mda_top pin_sides {
    feed* north
    core_clk north
    core_rst_n north
    req_* south
    s_axi_* east_strip
    tod_* east_strip
    axi_* east_strip
    scan_* west
}
dict set targets mda_top block_orientation {even R0 odd MY}
dict set targets mda_top chains 24
dict set targets mda_top chain_flops_max 800
dict set targets mda_top top_signal_layer M7
dict set targets mda_top supply_layers {M7 M8 M9}
dict set targets mda_top supply_top_layer M9
dict set targets mda_top m6_free_min [expr {1.0 / 3}]
dict set targets mda_top m6_from blocks
dict set targets mda_top placed_cells 276348
dict set targets mda_top placed_cells_tolerance_pct 5.0
dict set targets mda_top placed_cells_estimate 318000
dict set targets mda_top srams 192

# both levels
dict set targets slvt_pattern {_SL$}
dict set targets sram_pattern {^fakeregfile_}
dict set targets filler_pattern {^(TAPCELL|FILLER|DECAP)}
