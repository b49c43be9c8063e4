proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "input $name not given"
    }
    return $default
}

# options of the router's extraction, which the tools' make include passes
proc extraction_options {} {
    return [expr {[info exists ::env(FLOW_EXTRACT_OPTIONS)] ? $::env(FLOW_EXTRACT_OPTIONS) : ""}]
}

proc readable {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

# a stage behind the clock tree is timed with propagated clocks, and one
# behind detailed routing is extracted rather than estimated
proc stage_rank {stage} {
    if {$stage eq "final"} {
        return 6
    }
    return [string index $stage 0]
}

set step [input FLAT_STEP time]
set corner [input FLAT_CORNER SS]
set mode [input FLAT_MODE func]
set session [expr {$step eq "export" ? "export at $corner" : "$corner $mode"}]

# one corner a session: with several loaded, the fast corner's paths took slow delays
if {[catch {
    set tech [input TECH_DIR]
    set kit [input FLAT_KIT $::env(FLOW_HOME)/platforms/asap7]
    set out [input FLAT_DIR]
    file mkdir $out
    set_thread_count [input FLAT_THREADS 4]

    foreach vt [input FLAT_VT "LVT RVT"] {
        foreach lib [lsort [glob $tech/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]] {
            read_liberty $lib
        }
    }

    # the memories' view of this corner where the set-up has one, else their typical view
    set memories [glob -nocomplain $tech/lib/fakeregfile_*_${corner}.lib]
    if {[llength $memories] == 0} {
        set memories [lsearch -all -inline -not -regexp [glob $tech/lib/fakeregfile_*.lib] {_(SS|TT|FF)\.lib$}]
    }
    foreach lib [lsort $memories] {
        read_liberty $lib
    }
} message]} {
    puts "flat timing: cannot start: $message"
    puts "flat timing FAIL: $session: cannot run"
    exit 2
}

# one level: parasitics at one corner from its database, and the netlist where asked for
if {$step eq "export"} {
    if {[catch {
        set level [input FLAT_LEVEL]
        set stage [input FLAT_STAGE]
        foreach lib [input FLAT_BLOCK_LIBS none] {
            if {$lib ne "none"} {
                read_liberty [readable $lib]
            }
        }
        read_db [readable [input FLAT_DB]]
        read_sdc [readable [input FLAT_SDC]]
        source $kit/setRC.tcl

        set spef $out/${level}_${stage}_$corner.spef
        if {[stage_rank $stage] >= 5} {
            extract_parasitics {*}[extraction_options] -ext_model_file $kit/rcx_patterns.rules
            write_spef $spef
        } else {
            estimate_parasitics -placement -spef_file $spef
        }
        set netlist [input FLAT_NETLIST none]
        if {$netlist ne "none"} {
            write_verilog $netlist
        }
    } message]} {
        puts "flat timing: export: $message"
        puts "flat timing FAIL: $session: cannot run"
        exit 2
    }
    puts "flat timing: $level $stage at $corner written to $out"
    exit 0
}

# the whole hierarchy
if {[catch {
    set top [input FLAT_TOP mda_top]
    set block [input FLAT_BLOCK mda_slice]
    set top_stage [input FLAT_TOP_STAGE]
    set block_stage [input FLAT_BLOCK_STAGE]
    set top_netlist [readable [input FLAT_TOP_NETLIST $out/${top}_$top_stage.v]]
    set block_netlist [readable [input FLAT_BLOCK_NETLIST $out/${block}_$block_stage.v]]
    set top_spef [readable [input FLAT_TOP_SPEF $out/${top}_${top_stage}_$corner.spef]]
    set block_spef [readable [input FLAT_BLOCK_SPEF $out/${block}_${block_stage}_$corner.spef]]
    set report [input FLAT_REPORT $out/flat_timing_${corner}_$mode.rpt]

    read_verilog $block_netlist
    read_verilog $top_netlist
    link_design $top

    set copies [get_cells -filter "ref_name == $block" *]
    if {[llength $copies] == 0} {
        error "no instance of $block in $top"
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $block_spef
    }
    read_spef $top_spef

    # the top's own constraints only: the block's would put a driving cell on its clock port; behind the tree
    # the port budgets count from the registers' mean clock arrival, so the parasitics come first
    if {[stage_rank $top_stage] >= 4} {
        set ::clock_tree_built 1
    }
    read_sdc [readable [input FLAT_SDC]]
    if {[stage_rank $top_stage] >= 4} {
        set_propagated_clock [all_clocks]
    }

    # The top's constraints name no memory, since the top has none of its own. The memories inside the copies
    # have a typical view only, so they get the 10% derate of the block's own constraints here.
    set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $memory_cells
    set_timing_derate -late -cell_delay 1.10 $memory_cells

    # further constraints read last, such as a bad case's
    foreach sdc [input FLAT_EXTRA_SDC none] {
        if {$sdc ne "none"} {
            read_sdc [readable $sdc]
        }
    }
} message]} {
    puts "flat timing: $session: $message"
    puts "flat timing FAIL: $session: cannot run"
    exit 2
}

set channel [open $report w]
puts $channel "top $top at $top_stage, [llength $copies] copies of $block at $block_stage, corner $corner, mode $mode"
close $channel

report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report

# paths that cross the block's boundary, both ways
set boundary [get_pins -of_objects $copies]
report_checks -path_delay max -through $boundary -group_path_count 5 -format end >> $report
report_checks -path_delay min -through $boundary -group_path_count 5 -format end >> $report
report_checks -path_delay max -through $boundary >> $report
report_checks -path_delay min -through $boundary >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# a register pin without a clock is left untimed and would pass unseen
with_output_to_variable unclocked_text { check_setup -no_clock }
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked} $unclocked_text -> unclocked

set setup_wns [expr {min(0.0, [worst_slack -max])}]
set setup_tns [total_negative_slack -max]
set hold_wns [expr {min(0.0, [worst_slack -min])}]
set hold_tns [total_negative_slack -min]

set boundary_setup none
set boundary_hold none
set worst [find_timing_paths -path_delay max -through $boundary -sort_by_slack -group_path_count 1]
if {[llength $worst] > 0} {
    set boundary_setup [format %+.1f [get_property [lindex $worst 0] slack]]
}
set worst [find_timing_paths -path_delay min -through $boundary -sort_by_slack -group_path_count 1]
if {[llength $worst] > 0} {
    set boundary_hold [format %+.1f [get_property [lindex $worst 0] slack]]
}

set figures [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps; across the boundary setup %s hold %s ps; %s" \
    $session $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold $report]
if {$unclocked > 0} {
    puts "flat timing FAIL: $figures; $unclocked register pins without a clock"
    exit 1
}
if {$boundary_setup eq "none" || $boundary_hold eq "none"} {
    puts "flat timing FAIL: $figures; no timed path across the boundary"
    exit 1
}

# a setup miss that the pending list names (own key flat_timing_setup) is printed as pending; a hold miss never is
set setup_pending 0
if {[info exists ::env(FLAT_PENDING)] && [file readable $::env(FLAT_PENDING)]} {
    set channel [open $::env(FLAT_PENDING) r]
    set setup_pending [regexp -line {^flat_timing_setup\s} [read $channel]]
    close $channel
}
if {$hold_wns < 0 || ($setup_wns < 0 && !$setup_pending)} {
    foreach {check delay wns} [list setup max $setup_wns hold min $hold_wns] {
        if {$wns < 0} {
            set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
            append figures [format "; worst %s path %s to %s, %.1f ps" $check \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [get_property $path slack]]
        }
    }
    puts "flat timing FAIL: $figures"
    exit 1
}
if {$setup_wns < 0} {
    puts "flat timing PENDING: $figures"
    exit 0
}
puts "flat timing PASS: $figures"
