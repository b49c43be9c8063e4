proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# every functional flop (DFFHQN) becomes its scan twin (SDFH) under the same
# name, nets and fence group, with SE on the scan enable; QN keeps the stored
# polarity
proc swap_scan_flops {scan_enable exclude} {
    set enable_net [port_net $scan_enable]
    set db [ord::get_db]
    set swapped 0
    set kept 0
    foreach inst [[block] getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
            continue
        }
        set name [$inst getName]
        if {[matches_any $name $exclude]} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [pin_net $inst $pin]
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] $scan_master $name]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept left out"
    return $swapped
}

# the clock port or net that a register's clock pin traces back to, through
# buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return [$net getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chain runs out from the ports' edge along the lower half of its band and
# back along the upper half, so both its ends lie near the scan ports
proc chain_order {flops} {
    set points {}
    foreach inst $flops {
        lappend points [list $inst {*}[inst_centre $inst]]
    }
    set points [lsort -integer -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set out [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set back [lsort -integer -index 1 [lrange $points $half end]]
    set order {}
    foreach point [concat $out $back] {
        lappend order [lindex $point 0]
    }
    return $order
}

# stitch the scan flops by place into chains of at most max_length flops and
# one clock domain each, from scan_in[k] to scan_out[k] for the ports count
# ports from first on (all of them by default)
proc stitch_scan_chains {scan_in scan_out max_length buffer_master {first 0} {count ""}} {
    set db [ord::get_db]
    set inputs [port_bits "$scan_in\\\[*"]
    set outputs [port_bits "$scan_out\\\[*"]
    if {$count eq ""} {
        set count [expr {[llength $inputs] - $first}]
    }
    set inputs [lrange $inputs $first [expr {$first + $count - 1}]]
    set outputs [lrange $outputs $first [expr {$first + $count - 1}]]
    set ports [llength $inputs]

    # scan flops by clock domain
    array set domain {}
    set total 0
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend domain([clock_root [$inst findITerm CLK]]) $inst
            incr total
        }
    }

    # each domain gets the chains it needs, and the spare ports go out in
    # proportion to the flops
    set used 0
    foreach clock [array names domain] {
        set chain_count($clock) [expr {int(ceil(double([llength $domain($clock)]) / $max_length))}]
        incr used $chain_count($clock)
    }
    if {$used > $ports} {
        error "scan: $used chains needed, $ports scan ports"
    }
    set spare [expr {$ports - $used}]
    foreach clock [array names domain] {
        set extra [expr {$spare * [llength $domain($clock)] / $total}]
        incr chain_count($clock) $extra
        incr used $extra
    }
    foreach entry [lsort -integer -decreasing -index 1 [lmap clock [array names domain] {list $clock [llength $domain($clock)]}]] {
        if {$used < $ports} {
            incr chain_count([lindex $entry 0])
            incr used
        }
    }
    set chains {}
    foreach clock [lsort [array names domain]] {
        lappend chains $clock $chain_count($clock)
    }

    set index 0
    foreach {clock share} $chains {
        set flops [lsort -integer -index 1 [lmap inst $domain($clock) {list $inst [lindex [inst_centre $inst] 1]}]]
        set flops [lmap entry $flops {lindex $entry 0}]
        set count [llength $flops]
        for {set chain 0} {$chain < $share} {incr chain} {
            set first [expr {$chain * $count / $share}]
            set last [expr {($chain + 1) * $count / $share - 1}]
            set members [chain_order [lrange $flops $first $last]]
            if {[llength $members] > $max_length} {
                error "scan: chain $index has [llength $members] flops"
            }

            set previous [port_net [lindex $inputs $index]]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [pin_net $inst QN]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create [block] "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # the port was tied low: drive it from the chain's end through a buffer
            set port [[block] findBTerm [lindex $outputs $index]]
            set tied [$port getNet]
            if {$tied ne "NULL"} {
                $port disconnect
            }
            set out_net [odb::dbNet_create [block] "[lindex $outputs $index]_chain"]
            $port connect $out_net
            set buffer [odb::dbInst_create [block] [$db findMaster $buffer_master] "scan_out_buffer_$index"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
            $buffer setLocation {*}[[lindex $members end] getLocation]
            $buffer setPlacementStatus PLACED
            if {$tied ne "NULL"} {
                remove_dangling_tie $tied
            }
            puts [format "scan: chain %d on %s, %d flops" $index $clock [llength $members]]
            incr index
        }
    }
    return $index
}

proc remove_dangling_tie {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}
