foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
set_thread_count $::env(FLOW_THREADS)

# each step is a session of its own: hold at the fast corner in each mode first, then setup at the slow corner,
# since hold buffers at the feed ports cost setup, and last the route of every net that a repair or the router's
# last markers touched
set step $::env(FLOW_ECO_STEP)
set mode $::env(FLOW_MODE)
set places_file $flow_dir/5_eco_places.tcl

if {$step eq "hold" && $mode eq "func"} {
    load_stage 5_route $hold_corner $func_sdc
    save_places $places_file
    file delete $flow_dir/reports/5_eco_drc.rpt
} elseif {$step eq "hold"} {
    load_stage 5_eco $hold_corner [set ${mode}_sdc]
} else {
    load_stage 5_eco $setup_corner $func_sdc
}
set_dont_use $dont_use
source $repair_hook
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

if {$step ne "route"} {
    remove_fillers
    # extraction for timing, since it refuses a layout with the router's last shorts otherwise
    extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
    set report $flow_dir/reports/5_eco_${step}_$mode.txt
    set channel [open $report w]
    puts $channel [format "before  setup wns %.1f tns %.1f  hold wns %.1f tns %.1f" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

    # only new and resized cells move in legalizing
    set places [cell_places]
    set placed {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed [$inst getName]
        }
    }

    global_route -start_incremental
    if {$step eq "setup"} {
        # the nets over a slew or load limit on the routed wires, the scan_en tree's among them; every other
        # net is held, since a repair of all nets here buffered 14,000 of them and cost 38 ps of setup. The
        # margin is for the nets that the repair changes, whose new wires are only estimated here: without it
        # their slew came out up to 0.42 ns against 0.32 once routed.
        puts "eco: [repair_nets_alone [limit_violation_nets] $eco_slew_margin] nets over limits repaired"
        hold_buffer_tree scan_en
        repair_timing -setup -setup_margin $setup_margin
    } else {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set changed [changed_nets $places]
    set locked {}
    foreach name $placed {
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && [dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set changed [concat $changed [changed_nets $places]]
    puts "eco: [destroy_wires $changed] nets of changed cells to route again"
    global_route -end_incremental

    puts $channel [format "after   setup wns %.1f tns %.1f  hold wns %.1f tns %.1f (%d nets changed)" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] [llength $changed]]
    close $channel
    write_db [stage_file 5_eco odb]
} else {
    # nets of cells changed since the last route, and nets named in that route's report; a second route takes
    # only what the repair between the two changed, since routing again every net changed since the routed
    # database left more markers than the first (20 against 6)
    source $places_file
    set changed [changed_nets $places]
    puts "eco: [destroy_wires $changed] nets of changed cells without their old wires"
    set report $flow_dir/reports/5_eco_drc.rpt
    if {![file exists $report]} {
        set report $flow_dir/reports/5_2_route_drc.rpt
    }
    for {set round 1} {$round <= $eco_route_rounds} {incr round} {
        # a marker that names a slice would take every net on its pins: only its own nets and cells count
        set channel [open $report r]
        set markers [read $channel]
        close $channel
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                regsub -all "inst:[$inst getName](?=\\s|$)" $markers {} markers
            }
        }
        set nets_report $flow_dir/reports/5_eco_markers_$round.rpt
        set channel [open $nets_report w]
        puts -nonewline $channel $markers
        close $channel
        set offenders [violation_nets $nets_report]
        if {[llength $offenders] == 0 && $round > 1} {
            break
        }
        puts "eco: round $round, [destroy_wires $offenders] nets named in [file tail $report]"
        set report $flow_dir/reports/5_eco_drc_$round.rpt
        detailed_route -output_drc $report -droute_end_iter $eco_route_iterations
        if {[violation_count $report] == 0} {
            break
        }
    }
    file copy -force $report $flow_dir/reports/5_eco_drc.rpt

    filler_placement $fillers
    connect_supplies
    check_placement

    # saved ahead of the extraction, which drops the router's patches
    save_stage 5_eco
    save_places $places_file
    extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
    report_stage 5_eco 20
}
