proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# master and place of every instance, to find what a repair changed
proc cell_places {} {
    set places [dict create]
    foreach inst [[block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

proc save_places {path} {
    set channel [open $path w]
    puts $channel [list set places [cell_places]]
    close $channel
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [concat $loads [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
}

# signal nets of the instances that are new, resized or moved since the places were taken
proc changed_nets {places} {
    set nets [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $places $name] && [dict get $places $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# signal nets named in a router's violation report, and the data nets of the
# instances it names
proc violation_nets {report} {
    set nets [dict create]
    set channel [open $report r]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            continue
        }
        foreach source $sources {
            if {![regexp {^(net|inst):(.*)$} $source -> kind name]} {
                continue
            }
            if {$kind eq "net"} {
                set net [[block] findNet $name]
                if {$net ne "NULL" && [signal_net $net]} {
                    dict set nets $name $net
                }
                continue
            }
            set inst [[block] findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [signal_net $net] && [$net getSigType] ne "CLOCK"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    close $channel
    return [dict values $nets]
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc violation_count {report} {
    set channel [open $report r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# parasitics of the routed layout, read for each corner as sign-off reads them
proc read_routed_parasitics {spef corners} {
    global kit_dir
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef
    if {[llength $corners] == 1} {
        read_spef $spef
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# the nets of a port's buffer tree: the port's net and every net behind a buffer or inverter on it
proc buffer_tree_nets {port_name} {
    set start [[[block] findBTerm $port_name] getNet]
    set found [list $start]
    set queue [list $start]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $found} {
                    lappend found $next
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# nets of the pins over their slew or capacitance limit at the loaded corner
proc limit_violation_nets {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
                lappend names [get_full_name $net]
            }
        }
    }
    return [lsort -unique $names]
}

# repair of the given nets alone, every other net held as it is; what was held before stays held,
# and the given nets with their drivers are released for this repair only
proc repair_nets_alone {names slew_margin} {
    set held [held_objects]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $names]
    foreach name $names {
        set net [[block] findNet $name]
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 0
        }
    }
    repair_case_ports -slew_margin $slew_margin
    unset_dont_touch [get_nets *]
    restore_held $held
    return [llength $names]
}
