proc is_fill {master} {
    return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

# cells, taps and macros over the core; fill and decap cells left out
proc utilization {} {
    set used 0.0
    foreach inst [[block] getInsts] {
        if {![is_fill [$inst getMaster]]} {
            set used [expr {$used + [inst_area $inst]}]
        }
    }
    set core [[block] getCoreArea]
    return [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# standard cells without taps, fill and decap cells
proc placed_cells {} {
    set cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![is_fill $master] && [$master getType] ne "CORE_WELLTAP"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc cell_count {} {
    return [llength [placed_cells]]
}

proc placed_cell_area {} {
    set area 0.0
    foreach inst [placed_cells] {
        set area [expr {$area + [inst_area $inst]}]
    }
    return $area
}

proc slvt_count {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# stage reports, and one summary line for CI; before placement (paths 0)
# there is no timing to report
proc report_stage {stage {paths 10}} {
    global flow_dir design
    file mkdir $flow_dir/reports
    set util [expr {100.0 * [utilization]}]
    set core [[block] getCoreArea]
    if {$paths > 0} {
        set slack [format %.1f [worst_slack -max]]
        set wns [format %.1f [expr {min(0.0, $slack)}]]
        set tns [format %.1f [total_negative_slack -max]]
        set hold_wns [format %.1f [expr {min(0.0, [worst_slack -min])}]]
        set hold_tns [format %.1f [total_negative_slack -min]]
    } else {
        set slack -
        set wns -
        set tns -
        set hold_wns -
        set hold_tns -
    }

    set report $flow_dir/reports/$stage.txt
    set channel [open $report w]
    puts $channel [format "core       %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
    puts $channel [format "cells      %d" [cell_count]]
    puts $channel [format "cell area  %.1f um2" [placed_cell_area]]
    puts $channel [format "util       %.1f %%" $util]
    puts $channel [format "slvt       %d" [slvt_count]]
    puts $channel "slack      $slack ps"
    puts $channel "wns        $wns ps"
    puts $channel "tns        $tns ps"
    puts $channel "hold wns   $hold_wns ps"
    puts $channel "hold tns   $hold_tns ps"
    close $channel
    if {$paths > 0} {
        report_checks -path_delay max -group_path_count $paths -format end >> $report
        report_checks -path_delay max -group_path_count $paths -fields {fanout cap slew} -digits 1 >> $report
        report_checks -path_delay min -group_path_count $paths -format end >> $report
    }
    report_design_area >> $report

    set line [format "%-10s %-11s cells %6d  area %8.1f um2  util %5.1f %%  wns %7s ps  tns %10s ps  hold %7s ps" \
        $design $stage [cell_count] [placed_cell_area] $util $wns $tns $hold_wns]
    file mkdir $flow_dir/summary
    set channel [open $flow_dir/summary/$stage.txt w]
    puts $channel $line
    close $channel
    write_summary
    puts $line
}

# one line for each stage, in the order of the stages
proc write_summary {} {
    global flow_dir
    set summary [open $flow_dir/summary.txt w]
    foreach path [lsort [glob -nocomplain $flow_dir/summary/*.txt]] {
        set channel [open $path r]
        puts -nonewline $summary [read $channel]
        close $channel
    }
    close $summary
}

# static drop of each supply at the typical corner, fed at the block's supply
# pins; each memory draws its own Liberty power and the power that the
# specification gives it on top, as sign-off counts it
proc report_ir_drop {report macro_power} {
    foreach {master watts} $macro_power {
        foreach inst [macro_insts $master] {
            with_output_to_variable text {
                report_power -instances [get_cells [$inst getName]] -format json -digits 6
            }
            regexp {"total":\s*([-0-9.eE+]+)} $text -> own
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $watts}]
        }
    }
    set worst 0.0
    foreach net {VDD VSS} {
        with_output_to_variable log {
            analyze_power_grid -net $net
        }
        regexp {Percentage drop\s*:\s*([0-9.]+)} $log -> drop
        set worst [expr {max($worst, $drop)}]
        set channel [open $report a]
        puts $channel $log
        close $channel
    }
    return $worst
}
