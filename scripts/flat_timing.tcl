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

if {[catch {
    set step [input FLAT_STEP time]
    set tech [input TECH_DIR]
    set kit [input FLAT_KIT $::env(FLOW_HOME)/platforms/asap7]
    set corner [input FLAT_CORNER SS]
    set out [input FLAT_DIR]
    file mkdir $out
    set_thread_count [input FLAT_THREADS 4]

    foreach vt [input FLAT_VT "LVT RVT"] {
        foreach lib [lsort [glob $tech/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]] {
            read_liberty $lib
        }
    }
    foreach lib [lsort [glob $tech/lib/fakeregfile_*.lib]] {
        read_liberty $lib
    }
} message]} {
    puts "flat timing: cannot start: $message"
    puts "flat timing FAIL"
    exit 2
}

# one level: netlist and parasitics from its database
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

        set spef $out/${level}_$stage.spef
        if {[stage_rank $stage] >= 5} {
            extract_parasitics {*}[extraction_options] -ext_model_file $kit/rcx_patterns.rules
            write_spef $spef
        } else {
            estimate_parasitics -placement -spef_file $spef
        }
        write_verilog $out/${level}_$stage.v
    } message]} {
        puts "flat timing: export: $message"
        puts "flat timing FAIL"
        exit 2
    }
    puts "flat timing: $level $stage written to $out"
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
    set top_spef [readable [input FLAT_TOP_SPEF $out/${top}_$top_stage.spef]]
    set block_spef [readable [input FLAT_BLOCK_SPEF $out/${block}_$block_stage.spef]]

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
} message]} {
    puts "flat timing: $message"
    puts "flat timing FAIL"
    exit 2
}

set report $out/flat_timing.rpt
set channel [open $report w]
puts $channel "top $top at $top_stage, [llength $copies] copies of $block at $block_stage, corner $corner"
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

set setup_wns [expr {min(0.0, [worst_slack -max])}]
set setup_tns [total_negative_slack -max]
set hold_wns [expr {min(0.0, [worst_slack -min])}]
set hold_tns [total_negative_slack -min]

set boundary_setup none
set boundary_hold none
set worst [find_timing_paths -path_delay max -through $boundary -sort_by_slack -group_path_count 1]
if {[llength $worst] > 0} {
    set boundary_setup [format %.1f [get_property [lindex $worst 0] slack]]
}
set worst [find_timing_paths -path_delay min -through $boundary -sort_by_slack -group_path_count 1]
if {[llength $worst] > 0} {
    set boundary_hold [format %.1f [get_property [lindex $worst 0] slack]]
}

set figures [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps; across the boundary setup %s hold %s ps; %s" \
    $setup_wns $setup_tns $hold_wns $hold_tns $boundary_setup $boundary_hold $report]
# a setup miss that the pending list names (own key flat_timing_setup) is printed as pending; a hold miss never is
set setup_pending 0
if {[info exists ::env(FLAT_PENDING)] && [file readable $::env(FLAT_PENDING)]} {
    set channel [open $::env(FLAT_PENDING) r]
    set setup_pending [regexp -line {^flat_timing_setup\s} [read $channel]]
    close $channel
}
if {$hold_wns < 0 || ($setup_wns < 0 && !$setup_pending)} {
    puts "flat timing FAIL: $figures"
    exit 1
}
if {$setup_wns < 0} {
    puts "flat timing PENDING: $figures"
    exit 0
}
puts "flat timing PASS: $figures"
