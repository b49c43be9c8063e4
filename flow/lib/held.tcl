# Cells and nets that later repairs leave as they stand, as the clock trees are: the buffer on each port and
# the scan_en tree. The mark is kept in the database, so that every later stage holds them too.

# clock ports, whose buffers the tree builder places
proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} {
                lappend names [get_full_name $source]
            }
        }
    }
    return $names
}

# the buffer that a port's net meets, when the net meets only that one cell; NULL otherwise
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        return NULL
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return NULL
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        return NULL
    }
    set wanted [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    return [expr {$wanted ? $inst : "NULL"}]
}

# signal ports other than clocks and unread inputs, and of them those without a buffer of their own
proc signal_ports {} {
    set clocks [clock_port_names]
    set ports {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} {
            continue
        }
        set net [$bterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1} {
            continue
        }
        lappend ports $bterm
    }
    return $ports
}

proc unbuffered_ports {} {
    return [lmap bterm [signal_ports] {expr {[port_buffer $bterm] eq "NULL" ? [$bterm getName] : [continue]}}]
}

# hold each port's buffer and the net between it and the port; a port without one stops the flow
proc hold_port_buffers {} {
    set missing [unbuffered_ports]
    if {[llength $missing] > 0} {
        error "hold_port_buffers: [llength $missing] ports without a buffer of their own, such as [lindex $missing 0]"
    }
    set count 0
    foreach bterm [signal_ports] {
        [port_buffer $bterm] setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
        incr count
    }
    puts "held: $count port buffers"
    return $count
}

# hold a port's buffer tree: its nets and the buffers and inverters that drive them
proc hold_buffer_tree {port_name} {
    set nets [buffer_tree_nets $port_name]
    set cells 0
    foreach net $nets {
        $net setDoNotTouch 1
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            [$driver getInst] setDoNotTouch 1
            incr cells
        }
    }
    puts "held: the $port_name tree, [llength $nets] nets and $cells drivers"
    return [llength $nets]
}

# names of the nets and cells held now, to restore after a repair that releases them
proc held_objects {} {
    set nets [lmap net [[block] getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
    set insts [lmap inst [[block] getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
    return [list $nets $insts]
}

proc restore_held {held} {
    lassign $held nets insts
    foreach name $nets {
        set net [[block] findNet $name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
    }
    foreach name $insts {
        set inst [[block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
        }
    }
}

# The enable tree's leaves, built by place as a clock tree's are: the loads of the port's net are grouped in
# squares of the given side, at most the given count to a group, and each group gets a buffer at its centre.
# Repair then buffers only the few nets above the leaves.
proc build_leaf_buffers {net side most buffer_cell prefix} {
    set step [dbu $side]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        dict lappend groups "[expr {$x / $step}] [expr {$y / $step}]" [list $iterm $x $y]
    }
    set leaves 0
    puts "enable tree: [llength [$net getITerms]] pins on [$net getName], [dict size $groups] squares"
    dict for {key members} $groups {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $most} {
            set part [lrange $members $first [expr {$first + $most - 1}]]
            set pins {}
            set sum_x 0
            set sum_y 0
            foreach member $part {
                lassign $member iterm x y
                lappend pins [sta::db_to_sta_pin $iterm]
                incr sum_x $x
                incr sum_y $y
            }
            set centre [list [microns [expr {$sum_x / [llength $part]}]] [microns [expr {$sum_y / [llength $part]}]]]
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre \
                -buffer_name ${prefix}_$leaves -net_name ${prefix}_$leaves
            incr leaves
        }
    }
    puts "enable tree: $leaves leaf buffers of at most $most loads in squares of $side um"
    return $leaves
}
