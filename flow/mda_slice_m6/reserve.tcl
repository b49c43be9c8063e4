foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_slice/setup.tcl
set_thread_count $::env(FLOW_THREADS)

load_stage 6_eco $timing_corners [mode_sdc func]
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(FLOW_BANDS)

# each band's blockage grows into the room beside it that no wire of the slice uses; the spans come from the
# survey of the released DEF, which fails where a shape stands within the wide-metal spacing of a band
set layer [[ord::get_db_tech] findLayer $reserved_layer]
foreach span $grown_bands {
    lassign $span low high new_low new_high
    set found [lmap obstruction [[block] getObstructions] {
        set box [$obstruction getBBox]
        expr {[$box getTechLayer] eq $layer && [$box yMin] == $low && [$box yMax] == $high ? $obstruction : [continue]}
    }]
    if {[llength $found] != 1} {
        error "band $low-$high: [llength $found] blockages on $reserved_layer"
    }
    set box [[lindex $found 0] getBBox]
    set x1 [$box xMin]
    set x2 [$box xMax]
    odb::dbObstruction_destroy [lindex $found 0]
    odb::dbObstruction_create [block] $layer $x1 $new_low $x2 $new_high
    puts [format "m6: band %.3f to %.3f um grown to %.3f to %.3f um" \
        [microns $low] [microns $high] [microns $new_low] [microns $new_high]]
}

# no wire moves, so the router only checks the wiring against the grown blockages
file mkdir $flow_dir/reports
set report $flow_dir/reports/7_m6_drc.rpt
detailed_route -check_only -output_drc $report
set violations [violation_count $report]
set faults [check_wiring]
puts "m6: $violations router violations, $faults wiring faults"
if {$violations > 0 || $faults > 0} {
    error "the grown bands meet the slice's wiring"
}

save_stage 7_m6
read_routed_parasitics $flow_dir/7_m6.spef $timing_corners
report_stage 7_m6 20
