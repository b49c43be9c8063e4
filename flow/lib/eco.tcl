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
