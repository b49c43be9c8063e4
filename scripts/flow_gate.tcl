foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}
source flow/$::env(FLOW_BLOCK)/setup.tcl
set_thread_count $::env(FLOW_THREADS)

set stage $::env(GATE_STAGE)
set routed [expr {[string index $stage 0] >= 5}]
set pending_file signoff/pending
set failures 0

# pending rows: a key, then the reason
set pending_keys {}
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend pending_keys [lindex [split $line " \t"] 0]
    }
    close $channel
}

# rows name the sign-off configuration, which is the design's unless GATE_NAME gives another (the ECO's)
set pending_name [expr {[info exists ::env(GATE_NAME)] ? $::env(GATE_NAME) : $design}]

# a row with an item (setup/func/SS) covers only the gate items that it starts with
proc listed {check {item ""}} {
    global pending_name pending_keys
    foreach key $pending_keys {
        set parts [split $key :]
        if {[string match [lindex $parts 0] $pending_name] && [lindex $parts 1] eq $check
            && ([llength $parts] < 3 || $item eq "" || [string match "$item*" [lindex $parts 2]])} {
            return 1
        }
    }
    return 0
}

proc verdict {item check figure bad} {
    global failures
    if {!$bad} {
        set word PASS
    } elseif {[listed $check $item]} {
        set word PENDING
    } else {
        set word FAIL
        incr failures
    }
    puts [format "gate %-10s %-14s %-40s %s" $::design $item $figure $word]
}

# loose ends under the flow's constraints, which time the scan ports too; slack under the functional ones,
# which hold scan_en low and add their exceptions to the same set. One corner is loaded a session, as
# sign-off does: with both in one session the divided clock took the slow corner's latency at the fast one
# and hold read 5 ps short where sign-off's passed. Setup is judged at SS and hold at FF, the corners that
# the flow repairs; at SS the flow's port delays, which sign-off replaces by its own, read hold 5.8 ps short
# on feed inputs that sign-off's slack check passes at both corners.
set corner $::env(GATE_CORNER)
load_stage $stage $corner $flow_sdc
if {$routed} {
    extract_parasitics {*}[extraction_options] -ext_model_file $kit_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# constraints
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
set loose 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> loose
verdict unconstrained constrained "$loose endpoints" [expr {$loose > 0}]

# macros and cells placed legally
set placement_ok [expr {![catch {check_placement} message]}]
verdict placement placement [expr {$placement_ok ? "legal" : "illegal"}] [expr {!$placement_ok}]

set outside 0
set die [[block] getDieArea]
foreach inst [macro_insts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
}
verdict macros macros "$outside macros outside the die" [expr {$outside > 0}]

# a buffer of its own on every signal port but the clocks, which the tree builder buffers
set unbuffered [unbuffered_ports]
verdict ports port_buffers [format "%d of %d ports without their buffer%s" [llength $unbuffered] [llength [signal_ports]] \
    [expr {[llength $unbuffered] ? " ([lindex $unbuffered 0])" : ""}]] [expr {[llength $unbuffered] > 0}]

# supply pins on a supply net
set floating 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
verdict supplies grid "$floating supply pins unconnected" [expr {$floating > 0}]

# every signal net with a load is routed
if {$routed} {
    set open 0
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1 && [$net getWire] eq "NULL"} {
            incr open
        }
    }
    verdict unrouted routing "$open nets without wires" [expr {$open > 0}]

    set markers -1
    set drc_report $flow_dir/reports/$::env(GATE_DRC)
    if {[file exists $drc_report]} {
        set channel [open $drc_report r]
        set markers [regexp -all {violation type} [read $channel]]
        close $channel
    }
    verdict drc routing [expr {$markers < 0 ? "no router report" : "$markers router violations"}] [expr {$markers != 0}]
}

# slack in the functional mode at the slow and fast corners
read_sdc $::env(GATE_SDC)
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$corner eq "SS"} {
    verdict setup slack [format "WNS %.1f ps at SS" $setup] [expr {$setup < 0}]
}
if {$corner eq "FF"} {
    verdict hold slack [format "WNS %.1f ps at FF" $hold] [expr {$hold < 0}]
}

if {$failures > 0} {
    puts "gate $design at $corner: $failures items fail and are not pending"
    exit 1
}
puts "gate $design at $corner: every item passes or is pending"
