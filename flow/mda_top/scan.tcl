# chains per clock domain: each domain first gets the chains its flops need,
# and the ports left over go to the domains by flop count, the rest to the largest
proc chain_shares {flop_counts ports max_length} {
    set needed 0
    set total 0
    dict for {clock count} $flop_counts {
        dict set shares $clock [expr {int(ceil(double($count) / $max_length))}]
        incr needed [dict get $shares $clock]
        incr total $count
    }
    if {$needed > $ports} {
        error "scan: $needed chains needed, $ports scan ports"
    }
    set spare [expr {$ports - $needed}]
    set largest ""
    dict for {clock count} $flop_counts {
        dict incr shares $clock [expr {$spare * $count / $total}]
        if {$largest eq "" || $count > [dict get $flop_counts $largest]} {
            set largest $clock
        }
    }
    set used [tcl::mathop::+ {*}[dict values $shares]]
    dict incr shares $largest [expr {$ports - $used}]
    return $shares
}

# the top's own chains on scan ports first to first + count - 1, one clock domain
# each, domains in name order so that tod_clk takes the last port
proc stitch_top_chains {scan_in scan_out max_length buffer_master first count} {
    set db [ord::get_db]
    set inputs [lrange [port_bits "$scan_in\\\[*"] $first [expr {$first + $count - 1}]]
    set outputs [lrange [port_bits "$scan_out\\\[*"] $first [expr {$first + $count - 1}]]

    array set domain {}
    foreach inst [[block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend domain([clock_root [$inst findITerm CLK]]) $inst
        }
    }
    set flop_counts {}
    foreach clock [lsort [array names domain]] {
        dict set flop_counts $clock [llength $domain($clock)]
    }
    set shares [chain_shares $flop_counts $count $max_length]

    set index 0
    dict for {clock share} $shares {
        set flops [lsort -integer -index 1 [lmap inst $domain($clock) {list $inst [lindex [inst_centre $inst] 1]}]]
        set flops [lmap entry $flops {lindex $entry 0}]
        set total [llength $flops]
        for {set chain 0} {$chain < $share} {incr chain} {
            set members [chain_order [lrange $flops [expr {$chain * $total / $share}] [expr {($chain + 1) * $total / $share - 1}]]]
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

            # scan_out was tied low in the netlist
            set port [[block] findBTerm [lindex $outputs $index]]
            set tied [$port getNet]
            if {$tied ne "NULL"} {
                $port disconnect
            }
            set out_net [odb::dbNet_create [block] "[lindex $outputs $index]_chain"]
            $port connect $out_net
            set buffer [odb::dbInst_create [block] [$db findMaster $buffer_master] "scan_out_buffer_[expr {$first + $index}]"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $out_net
            $buffer setLocation {*}[[lindex $members end] getLocation]
            $buffer setPlacementStatus PLACED
            if {$tied ne "NULL"} {
                remove_dangling_tie $tied
            }
            puts [format "scan: chain %d (%s) on %s, %d flops" $index [lindex $inputs $index] $clock [llength $members]]
            incr index
        }
    }
    return $index
}
