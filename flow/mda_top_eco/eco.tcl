foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/mda_top/setup.tcl
source flow/mda_top_eco/setup.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
    source $::env(ECO_SETTINGS)
}
set_thread_count $::env(FLOW_THREADS)

# The functional ECO on the released top. The patch step takes the cones that scripts/eco_cones.py found into the
# released routed database, places them with every start cell locked, joins the new flops to the clock tree and
# the scan chains, and routes the changed nets globally. The hold, setup and route steps then repair and route as
# the release's ECO does, with every start cell held.
set step $::env(FLOW_ECO_STEP)
file mkdir $flow_dir/reports $flow_dir/logs
set mode $::env(FLOW_MODE)

if {$step eq "patch"} {
    read_libraries $setup_corner
    read_db $::env(ECO_START)
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    read_wire_values
    save_places $start_places_file
    file copy -force $start_places_file $last_places_file
    file delete $flow_dir/reports/7_eco_drc.rpt
} elseif {$step in {hold trim}} {
    load_stage 7_eco $hold_corner [set ${mode}_sdc]
} else {
    load_stage 7_eco $setup_corner $func_sdc
}
set_dont_use $dont_use
source $repair_hook
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

if {$step eq "patch"} {
    remove_fillers
    global_route -start_incremental
    set start_held [held_objects]

    # cells and connections of the patch
    source $::env(ECO_CONES)
    puts "eco: [expr {[llength $eco_cells] / 2}] cells and [llength $eco_next_states] changed registers in the patch"
    set new_insts {}
    foreach {name master} $eco_cells {
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] [db_name $name]]
        if {$inst eq "NULL"} {
            error "eco: cannot create $name of $master"
        }
        lappend new_insts $inst
    }
    foreach link $eco_pins {
        set rest [lassign $link name pin kind]
        if {$kind ne "clock"} {
            attach [[[block] findInst [db_name $name]] findITerm $pin] [reference_net $kind {*}$rest]
        }
    }
    set old_nets {}
    foreach change $eco_next_states {
        set rest [lassign $change name kind]
        set iterm [[[block] findInst [db_name $name]] findITerm D]
        lappend old_nets [$iterm getNet]
        attach $iterm [reference_net $kind {*}$rest]
    }

    # scan flops in place of the new flops, then places at the pins that each new cell connects to, legalized with
    # every start cell locked
    set new_names [lmap inst [concat $new_insts $eco_tie_cells] {$inst getName}]
    set enable_net [[[block] findBTerm $scan_enable_port] getNet]
    $enable_net setDoNotTouch 0
    swap_scan_flops $scan_enable_port $scan_exclude
    $enable_net setDoNotTouch 1
    set new_insts [lmap name $new_names {[block] findInst $name}]
    puts "eco: [join_regions $new_insts] new cells joined a unit's region"
    place_at_neighbours $new_insts 60
    legalize_new_cells

    # buffered copies of a start signal nearest to each new load; the old cone's gates go only after this, so that
    # the buffer trees that the new cone reads stay
    puts "eco: [join_nearest_copies $new_insts] inputs moved to a nearer buffered copy"
    lappend new_insts {*}[buffer_far_start_loads $new_insts $eco_start_load_reach $eco_start_load_buffer]
    set removed [sweep_dead_cells $old_nets]
    puts "eco: [llength $removed] start cells without a load removed"
    set channel [open $flow_dir/removed_cells.txt w]
    puts $channel [join [lsort $removed] \n]
    close $channel

    # the clock tree's leaves, the scan enable tree's leaves and the chains
    set clock_pins {}
    foreach link $eco_pins {
        lassign $link name pin kind root
        if {$kind eq "clock"} {
            lappend clock_pins [[[block] findInst [db_name $name]] findITerm CLK] $root
        }
    }
    lappend new_insts {*}[build_clock_leaves $clock_pins $clock_leaf_side $clock_leaf_loads]
    join_scan_enable $new_insts
    stitch_new_flops $new_insts $scan_in_port $scan_max_length
    lappend new_insts {*}[add_port_repeaters $eco_tight_ports $eco_port_repeater]
    restore_held $start_held
    legalize_new_cells

    # The new cones come from synthesis with its sizes and shapes. They are repaired on the placement's estimate,
    # before routing, since a repair on the routed database takes back steps whose new wires it can only estimate.
    # Every start cell and start net is held: buffers that this repair put on start nets at the spine's north end
    # left the later routes with markers there.
    estimate_parasitics -placement
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    puts [format "eco: setup at the placement's estimate %.1f ps before its repair" [worst_slack -max]]
    set start_cells [hold_start_cells [start_places]]
    set start_nets [hold_start_nets]
    repair_design

    # Hold is repaired at the fast corner once routed. Left in this session, hold at the slow corner on the
    # placement's estimate made the repair take back every setup step that closed the counters (to +20 ps).
    set_false_path -hold -to [all_registers]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
    puts [format "eco: setup at the placement's estimate %.1f ps after its repair" [worst_slack -max]]
    report_checks -path_delay max -group_path_count 3 -format end
    release_start_cells $start_cells
    release_start_nets $start_nets
    restore_held $start_held
    legalize_new_cells

    set changed [changed_nets [start_places]]
    puts "eco: [destroy_wires $changed] nets of new and joined cells to route"
    global_route -end_incremental
    write_db [stage_file 7_eco odb]
    write_def $flow_dir/7_patch.def
    report_patch
} elseif {$step ne "route"} {
    remove_fillers
    extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules

    # The port budgets count from the register nearest the mean clock arrival, which the constraints pick as they
    # are read. Read before the extraction, they picked one 13 ps off the mean, so they are read again on it.
    read_sdc [set ${mode}_sdc]
    set_propagated_clock [all_clocks]
    set report $flow_dir/reports/7_eco_${step}_$mode.txt
    file mkdir [file dirname $report]
    set channel [open $report w]
    puts $channel [format "before  setup wns %.1f tns %.1f  hold wns %.1f tns %.1f" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

    # start cells are held through the repair, so it buffers and sizes only what the patch brought
    set held [held_objects]
    set start [start_places]
    set start_cells [hold_start_cells $start]
    global_route -start_incremental
    set joined {}
    if {$step eq "trim"} {
        # After the last hold repair, the patch's hold buffers that start paths do not need go: the drop counter's
        # event register kept two (42 ps at SS) in E10, where hold at FF passes by 30 ps without them.
        set joined [trim_hold_buffers $eco_trim_margin]
    } elseif {$step eq "close"} {
        # the last setup repair keeps the hold checks, so that it closes what the last hold repair cost without
        # undoing it
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
    } elseif {$step eq "slew"} {
        # After the last route, nets over their slew or capacitance limit are buffered, each alone with its driver
        # held: the routes of E10 took a start flop's net from 64 to 92 um of wire round the register file's
        # region, 363 ps of slew against 320 ps.
        puts "eco: [repair_patched_nets [limit_violation_nets] $eco_slew_margin] nets over limits repaired"
    } elseif {$step eq "setup"} {
        # a start net over a limit is repaired only where the patch gave it new pins: the flow's extraction reads
        # some long start nets over their slew limit that sign-off passes, and their new buffers down the spine
        # left router markers at its north end
        puts "eco: [repair_patched_nets [patched_nets [limit_violation_nets]] $eco_slew_margin] nets over limits repaired"
        # hold is the fast corner's, in the hold steps, as in the patch step's repair
        set_false_path -hold -to [all_registers]
        repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
    } else {
        # start paths get hold cells only where they miss; the patch's paths get the release's margin
        repair_timing -hold -hold_margin 0
        set_false_path -hold -to [start_endpoints]
        repair_timing -hold -hold_margin $eco_patch_hold_margin
    }
    release_start_cells $start_cells
    restore_held $held
    legalize_new_cells
    set changed [concat [changed_nets [last_places]] $joined]
    puts "eco: [destroy_wires $changed] nets of changed cells to route again"
    global_route -end_incremental

    puts $channel [format "after   setup wns %.1f tns %.1f  hold wns %.1f tns %.1f (%d nets changed)" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] [llength $changed]]
    close $channel
    write_db [stage_file 7_eco odb]
} else {
    # every net of a cell that changed since the last route, then the nets that the router's report names
    set changed [changed_nets [last_places]]
    puts "eco: [destroy_wires $changed] nets of changed cells without their old wires"
    set report $flow_dir/reports/7_eco_drc.rpt
    for {set round 1} {$round <= $eco_route_rounds} {incr round} {
        if {[file exists $report]} {
            set offenders [violation_nets [own_markers $report $flow_dir/reports/7_eco_markers_$round.rpt]]
            if {[llength $offenders] == 0 && $round > 1} {
                break
            }
            # Taking the wires of every net named by hundreds of markers made the next round worse (559 nets, from
            # 1,005 markers to 2,521): above the limit the router only goes on from where it stands.
            if {[violation_count $report] <= $eco_marker_limit} {
                puts "eco: round $round, [destroy_wires $offenders] nets named in [file tail $report]"
            } else {
                puts "eco: round $round, [violation_count $report] markers in [file tail $report], routed on"
            }
        } elseif {$round > 1} {
            break
        }
        set report $flow_dir/reports/7_eco_drc_$round.rpt
        detailed_route -output_drc $report -droute_end_iter $eco_route_iterations
        if {[violation_count $report] == 0} {
            break
        }
    }
    file copy -force $report $flow_dir/reports/7_eco_drc.rpt

    filler_placement $fillers
    connect_supplies
    check_placement

    # saved ahead of the extraction, which drops the router's patches
    save_stage 7_eco
    save_places $last_places_file
    extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
    report_stage 7_eco 20
}
