# the functional ECO's settings and steps, on top of the top's own settings

set start_places_file $flow_dir/start_places.tcl
# new cells and nets that the flow names itself start with this, which a later ECO on this one's layout changes
set eco_name_prefix eco
set last_places_file $flow_dir/last_places.tcl
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set clock_leaf_loads 24
set clock_leaf_side 30.0
# new flops that hang on the ungated start leaf nearest to each, as new port registers do
set eco_start_leaf_flops {}
# a new load farther than this from the start cell that drives its net gets a buffer beside that cell (0: none)
set eco_start_load_reach 0
set eco_start_load_buffer BUFx4_ASAP7_75t_R
# nets of more loads than this do not pull new cells, nor do start nets with buffered copies, since those are joined
# to their nearest copy later
set placement_fanout 16
# The new registers of the register file join its region, as the release places its registers by hierarchy, and so
# do the counters, which would otherwise stand at the ingress under the feed buses. Only the event gates stay at the
# feed ports, one wire a feed to the region. Gates join the region of all their loads, pass by pass.
set eco_regions {registers {u_regfile.* feed_count*}}
set eco_region_passes 20
# ports whose paths have the least setup slack (feed valid to the ingress clock gates, +5.0 ps in sign-off run G11);
# a new gate on their buffered nets stands beside the port buffer
set eco_tight_ports {feed*_valid}
# The tight ports' pins stand on the north edge, 40 to 61 um from their port buffers at the ingress, and sign-off's
# port driver drives that wire: 24.9 fF and 60 ps at SS for feed3_valid in G14, where the event gate's pin on the
# buffered net had cost the path to feed 3's ingress clock gate about 2.4 ps. A repeater under each pin drives the
# wire instead (E14).
set eco_port_repeater BUFx6f_ASAP7_75t_L
set eco_port_repeater_prefix eco_port_repeater_
# the patch's hold buffers on start paths stay only where hold at FF would fall under this margin without them
set eco_trim_margin 10
set scan_enable_leaf_loads 18

# only paths that fail are repaired, since the start layout meets its targets and every repair of a passing
# start path would add cells to the frozen layout
set eco_setup_margin 0
set eco_patch_hold_margin 7
# the route after a repair takes up to this many rounds on the router's markers, since the corner of the spine and
# the north strip left up to 20 markers after two rounds of 16 iterations; the wires of the nets that the markers
# name are taken up only where there are few markers
set eco_route_rounds 6
set eco_marker_limit 100

# names as the database keeps them, with the brackets of buses escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# the patch's commands, as scripts/eco_cones.py writes them
set eco_cells {}
set eco_pins {}
set eco_next_states {}
set eco_tie_cells {}

proc eco_cell {name master} {
    lappend ::eco_cells $name $master
}

proc eco_pin {name pin kind args} {
    lappend ::eco_pins [list $name $pin $kind {*}$args]
}

proc eco_next_state {name kind args} {
    lappend ::eco_next_states [list $name $kind {*}$args]
}

# a connection that a held net may take part in: the hold is lifted for the change only
proc attach {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend held $other
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach other $held {
        $other setDoNotTouch 1
    }
}

proc found {object what} {
    if {$object eq "NULL" || $object eq ""} {
        error "eco: $what not found"
    }
    return $object
}

# the start net that a reference of the patch names: a new net, a register's output, a port behind its buffer,
# a slice pin or a constant
proc reference_net {kind args} {
    switch $kind {
        net {
            set net [[block] findNet [lindex $args 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] [lindex $args 0]]
            }
            return $net
        }
        reg {
            lassign $args name pin
            set iterm [found [[found [[block] findInst [db_name $name]] "register $name"] findITerm $pin] "pin $name/$pin"]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] "[db_name $name]_eco_q"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [found [[block] findBTerm [lindex $args 0]] "port [lindex $args 0]"]
            set buffer [port_buffer $bterm]
            if {$buffer eq "NULL"} {
                error "eco: port [lindex $args 0] has no buffer of its own"
            }
            return [[$buffer findITerm Y] getNet]
        }
        macro {
            lassign $args name pin
            set inst [found [[block] findInst $name] "block $name"]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [found [$inst findITerm [db_name $pin]] "pin $name/$pin"]
            }
            return [found [$iterm getNet] "net of $name/$pin"]
        }
        const {
            set master [expr {[lindex $args 0] ? "TIEHIx1_ASAP7_75t_$::vt_tag" : "TIELOx1_ASAP7_75t_$::vt_tag"}]
            set name ${::eco_name_prefix}_tie_[incr ::eco_ties]
            set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create [block] ${name}_out]
            [$tie findITerm [expr {[lindex $args 0] ? "H" : "L"}]] connect $net
            lappend ::eco_tie_cells $tie
            return $net
        }
    }
    error "eco: unknown reference $kind $args"
}

# gates left without a load after the cut, followed back through their inputs; registers, blocks and held cells stay
proc sweep_dead_cells {nets} {
    set removed {}
    set queue $nets
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[catch {$net getName}] || [llength [net_loads $net]] > 0} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} [$master getName]]} {
            continue
        }
        set live 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && [llength [net_loads $other]] > 0} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [signal_net $other] && [$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        lappend queue {*}$inputs
    }
    return $removed
}

proc read_places {path} {
    source $path
    return $places
}

proc start_places {} {
    if {![info exists ::start_places]} {
        set ::start_places [read_places $::start_places_file]
    }
    return $::start_places
}

proc last_places {} {
    return [read_places $::last_places_file]
}

proc is_start_cell {inst} {
    return [dict exists [start_places] [$inst getName]]
}

# a pin's place: its cell's centre, or the port's
proc pin_place {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [inst_centre [$object getInst]]
}

proc is_clock_or_scan {iterm} {
    set net [$iterm getNet]
    return [expr {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SE SI}}]
}

proc join_regions {insts} {
    array set group_of {}
    foreach group [[block] getGroups] {
        set group_of([$group getName]) $group
    }
    set joined 0
    foreach inst $insts {
        set name [string map {\\ {}} [$inst getName]]
        foreach {region patterns} $::eco_regions {
            if {[matches_any $name $patterns]} {
                $group_of($region) addInst $inst
                incr joined
                break
            }
        }
    }
    for {set pass 0} {$pass < $::eco_region_passes} {incr pass} {
        set moves {}
        foreach inst $insts {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential] || [is_tight_port_gate $inst]
                || [output_path_input $inst] ne "NULL"} {
                continue
            }
            set groups {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach load [net_loads $net] {
                    if {![string match *dbITerm* $load] || [is_clock_or_scan $load]} {
                        continue
                    }
                    set group [[$load getInst] getGroup]
                    lappend groups [expr {$group eq "NULL" ? "free" : [$group getName]}]
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "free"} {
                lappend moves $inst $group_of($groups)
            }
        }
        foreach {inst group} $moves {
            $group addInst $inst
        }
        incr joined [expr {[llength $moves] / 2}]
        if {[llength $moves] == 0} {
            break
        }
    }
    return $joined
}

# a place inside the region of the cell's group, if it has one
proc inside_region {inst point} {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        return $point
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign $point x y
    set x [expr {min(max($x, [$box xMin] + 1000), [$box xMax] - 1000)}]
    set y [expr {min(max($y, [$box yMin] + 1000), [$box yMax] - 1000)}]
    return [list $x $y]
}

# New cells at the mean of their nets' places: a start net counts at its driver, a new net at the mean of its pins.
# Each cell starts at the mean of its own start nets, or where the nearest such cell along the new nets starts.
proc place_at_neighbours {insts rounds} {
    set core [[block] getCoreArea]
    set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    array set place {}
    array set pulls {}
    array set anchors {}
    array set neighbours {}
    foreach inst $insts {
        set anchors($inst) {}
        set neighbours($inst) {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![signal_net $net] || [is_clock_or_scan $iterm]} {
                continue
            }
            if {[string match ${::eco_name_prefix}_net* [$net getName]]} {
                if {[llength [$net getITerms]] > $::placement_fanout} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {$other ne $iterm} {
                        lappend neighbours($inst) [$other getInst]
                    }
                }
                continue
            }
            if {![info exists pulls($net)]} {
                set pulls($net) [expr {[llength [$net getITerms]] <= $::placement_fanout && [llength [buffered_copies $net]] == 1}]
            }
            if {$pulls($net)} {
                set driver [net_driver $net]
                if {$driver ne "NULL" && $driver ne $iterm} {
                    lappend anchors($inst) [pin_place $driver]
                } else {
                    foreach load [net_loads $net] {
                        if {$load ne $iterm} {
                            lappend anchors($inst) [pin_place $load]
                        }
                    }
                }
            }
        }
    }

    array set fixed {}
    # a gate on a port's buffered net stands beside the port buffer, since the buffer is held and the port's path
    # has the least slack at the feed ports
    foreach inst $insts {
        set buffer [tight_port_buffer $inst]
        if {$buffer ne "NULL"} {
            set place($inst) [inst_centre $buffer]
            set fixed($inst) 1
            lappend ::eco_port_gates [$inst getName]
        }
    }
    # a cell on a start net of an output port's path stands beside the net's driver, so that the path gains a pin
    # and no wire
    foreach inst $insts {
        set net [output_path_input $inst]
        if {![info exists fixed($inst)] && $net ne "NULL"} {
            set place($inst) [inst_centre [[net_driver $net] getInst]]
            set fixed($inst) 1
            lappend ::eco_path_cells [$inst getName]
        }
    }

    # start places
    set queue {}
    foreach inst $insts {
        if {[info exists fixed($inst)]} {
            lappend queue $inst
        } elseif {[llength $anchors($inst)] > 0} {
            set place($inst) [mean_point $anchors($inst)]
            lappend queue $inst
        }
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue inst]
        foreach other $neighbours($inst) {
            if {[info exists anchors($other)] && ![info exists place($other)]} {
                set place($other) $place($inst)
                lappend queue $other
            }
        }
    }
    foreach inst $insts {
        if {![info exists place($inst)]} {
            set place($inst) $centre
        }
    }

    # rounds of moving each cell to the mean of its anchors and neighbours
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            if {[info exists fixed($inst)]} {
                continue
            }
            set points $anchors($inst)
            foreach other $neighbours($inst) {
                if {[info exists place($other)]} {
                    lappend points $place($other)
                } else {
                    lappend points [inst_centre $other]
                }
            }
            if {[llength $points] > 0} {
                set place($inst) [mean_point $points]
            }
        }
    }

    foreach inst $insts {
        lassign [inside_region $inst $place($inst)] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc mean_point {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# the port buffer of a port whose paths have the least slack, where the gate loads its buffered net, else NULL
proc tight_port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_port_buffer [$driver getInst]] && [matches_any [port_of_buffer [$driver getInst]] $::eco_tight_ports]} {
            return [$driver getInst]
        }
    }
    return NULL
}

# a gate on the buffered net of a port whose paths have the least slack
proc is_tight_port_gate {inst} {
    return [expr {[tight_port_buffer $inst] ne "NULL"}]
}

# The nets that carry an output port's signal from its last gate or register to the port, through buffers and
# inverters only. In E9 the patch's inverter of feed 2's ready stood beside its event gate, 24 um from the driver
# of the ready path's net, and that net's new wire took 24 ps from the path to feed2_ready.
proc output_path_nets {} {
    if {[info exists ::eco_output_path_nets]} {
        return $::eco_output_path_nets
    }
    set nets [dict create]
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set net [$bterm getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
            dict set nets [$net getName] 1
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    set ::eco_output_path_nets $nets
    return $nets
}

# the start net of an output port's path that a cell of the patch loads, else NULL
proc output_path_input {inst} {
    if {[is_start_cell $inst]} {
        return NULL
    }
    set paths [output_path_nets]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $paths [$net getName]]} {
            return $net
        }
    }
    return NULL
}

# a new flop whose data comes from a port's buffer or a tight port's gate through new gates only: a port register,
# whose clock the sign-off holds to the port window about the port registers' mean arrival
proc is_port_register {inst} {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set driver [net_driver [$iterm getNet]]
    return [expr {$driver ne "NULL" && [reaches_tight_port [$driver getInst] 3]}]
}

proc reaches_tight_port {inst depth} {
    if {[is_port_buffer $inst] || [is_tight_port_gate $inst]} {
        return 1
    }
    if {$depth == 0 || [is_start_cell $inst] || [[$inst getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [reaches_tight_port [$driver getInst] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc port_of_buffer {inst} {
    set net [port_input_net $inst]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
    }
    return ""
}

proc is_port_repeater {inst} {
    return [string match "${::eco_port_repeater_prefix}*" [$inst getName]]
}

proc inside_box {box x y} {
    return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# the input port's net that a buffer reads, directly or through the port's repeater, else NULL
proc port_input_net {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return NULL
    }
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_port_repeater [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $net
        }
    }
    return NULL
}

proc is_port_buffer {inst} {
    if {![$inst isDoNotTouch] || [is_port_repeater $inst]} {
        return 0
    }
    return [expr {[port_input_net $inst] ne "NULL"}]
}

# A repeater under the pin of each input port that the patterns name, between the port and its port buffer. It
# stands in the row under the pin and keeps its size, and its net is held.
proc add_port_repeaters {patterns master} {
    set added {}
    set die [[block] getDieArea]
    set cell [[ord::get_db] findMaster $master]
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![matches_any [$bterm getName] $patterns]} {
            continue
        }
        set buffer [port_buffer $bterm]
        if {$buffer eq "NULL"} {
            error "eco: port [$bterm getName] has no buffer of its own"
        }
        set name $::eco_port_repeater_prefix[$bterm getName]
        set inst [odb::dbInst_create [block] $cell $name]
        set out [odb::dbNet_create [block] ${name}_out]
        set held [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        attach [$buffer findITerm A] $out
        $buffer setDoNotTouch $held
        attach [$inst findITerm A] [$bterm getNet]
        [$inst findITerm Y] connect $out
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax] - [$cell getWidth]) / 2}]
        set y [expr {min(max([$pin yMin] - [$cell getHeight] / 2, [$die yMin]), [$die yMax] - [$cell getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        # the legalizer keeps cells out of a region that they are not members of: the repeater joins the region
        # that holds its place, as the port buffers of the release stand below the ingress region
        foreach group [[block] getGroups] {
            set region [$group getRegion]
            if {$region ne "NULL" && [inside_box [lindex [$region getBoundaries] 0] $x $y]} {
                $group addInst $inst
                break
            }
        }
        $inst setDoNotTouch 1
        $out setDoNotTouch 1
        set group [$inst getGroup]
        puts [format "eco: %s at %.2f %.2f in region %s, %.1f um from port buffer %s" $name [microns $x] [microns $y] \
            [expr {$group eq "NULL" ? "none" : [$group getName]}] \
            [microns [distance [inst_centre $inst] [inst_centre $buffer]]] [$buffer getName]]
        lappend added $inst
    }
    return $added
}

# The patch's hold buffers on start paths: buffers that are not start cells and whose loads are D pins of start
# registers or other such buffers. The ones that the final layout does not need go, one at a time, while the hold
# slack at FF through each stays at the margin once its delay is taken away. Returns the nets that took their pins.
proc trim_hold_buffers {margin} {
    set places [start_places]
    set candidates [dict create]
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            if {[dict exists $candidates $name] || [dict exists $places $name] || [$inst isDoNotTouch]
                || ![string match hold* $name] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads [net_loads $net]
            if {[llength $loads] == 0 || [llength [$net getBTerms]]} {
                continue
            }
            set ok 1
            foreach iterm $loads {
                set load [$iterm getInst]
                set start_d [expr {[dict exists $places [$load getName]] && [[$load getMaster] isSequential]
                    && [[$iterm getMTerm] getName] eq "D"}]
                if {!$start_d && ![dict exists $candidates [$load getName]]} {
                    set ok 0
                    break
                }
            }
            if {$ok} {
                dict set candidates $name 1
                set grown 1
            }
        }
    }
    puts "eco: [dict size $candidates] hold buffers of the patch on start paths"
    set joined {}
    while {1} {
        set best ""
        set best_left 0.0
        foreach name [dict keys $candidates] {
            set pin [get_pins $name/Y]
            set edge [get_timing_edges -from [get_pins $name/A] -to $pin]
            set delay [tcl::mathfunc::max [get_property $edge delay_min_rise] [get_property $edge delay_min_fall]]
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            set left [expr {$slack - $delay}]
            if {$left >= $margin && ($best eq "" || $left > $best_left)} {
                set best $name
                set best_left $left
            }
        }
        if {$best eq ""} {
            break
        }
        set inst [[block] findInst $best]
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL"} {
            error "eco: hold buffer $best has no driver"
        }
        # the buffer's loads go to its input net, and the buffer and its output net go (the resizer's own removal
        # refuses buffers between held start cells)
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [net_loads $output] {
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            attach $iterm $input
            $load setDoNotTouch $held
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict unset candidates $best
        lappend joined [$input getName]
        puts [format "eco: hold buffer %s removed, %.1f ps of hold left at FF without it" $best $best_left]
    }
    # a buffer's input net may have gone with a buffer before it
    return [lmap name [lsort -unique $joined] {expr {[[block] findNet $name] eq "NULL" ? [continue] : [[block] findNet $name]}}]
}

# the detailed placer with every start cell locked, so that only cells of the patch and its repairs move
proc legalize_new_cells {} {
    # the hold repair moves neighbours aside to make room for its cells: the start cells go back first
    set places [start_places]
    set restored 0
    foreach inst [[block] getInsts] {
        if {![dict exists $places [$inst getName]]} {
            continue
        }
        lassign [dict get $places [$inst getName]] master x y
        if {[list $x $y] ne [$inst getLocation]} {
            $inst setLocation $x $y
            incr restored
        }
    }
    if {$restored > 0} {
        puts "eco: $restored start cells put back in their places"
    }
    set locked {}
    foreach inst [[block] getInsts] {
        if {[is_start_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# the nets that carry a start signal unchanged: the root and every net behind a start buffer on it
proc buffered_copies {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [[$driver getInst] isDoNotTouch]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || ![is_start_cell $inst]} {
                continue
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL" && $next ni $found && ![$next isDoNotTouch]} {
                lappend found $next
                lappend queue $next
            }
        }
    }
    return $found
}

# a net whose loads are all buffers is a link of a repeater chain, often at its slew limit, and takes no new load
proc repeater_link {net} {
    set loads [net_loads $net]
    foreach load $loads {
        if {![string match *dbITerm* $load] || ![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
            return 0
        }
    }
    return [expr {[llength $loads] > 0}]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc join_nearest_copies {insts} {
    set moved 0
    array set copies {}
    foreach inst $insts {
        set here [inst_centre $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || ![signal_net $net] || [is_clock_or_scan $iterm]
                || [string match ${::eco_name_prefix}_net* [$net getName]] || [$net isDoNotTouch]} {
                continue
            }
            if {![info exists copies($net)]} {
                set copies($net) [buffered_copies $net]
            }
            set best $net
            set best_distance 1e18
            foreach copy $copies($net) {
                set driver [net_driver $copy]
                if {$driver eq "NULL" || ($copy ne $net && [repeater_link $copy])} {
                    continue
                }
                set gap [distance $here [pin_place $driver]]
                if {$gap < $best_distance} {
                    set best $copy
                    set best_distance $gap
                }
            }
            if {$best ne $net} {
                attach $iterm $best
                incr moved
            }
        }
    }
    return $moved
}

# A new load far from the start cell that drives its net adds its wire to the start path through that net. The
# new loads of each such net move behind one buffer that stands beside the driver, so the start net gains one pin.
proc buffer_far_start_loads {insts reach master} {
    set added {}
    if {$reach <= 0} {
        return $added
    }
    set cell [[ord::get_db] findMaster $master]
    set far [dict create]
    foreach inst $insts {
        set here [inst_centre $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || ![signal_net $net] || [is_clock_or_scan $iterm]
                || [string match ${::eco_name_prefix}_net* [$net getName]]} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_start_cell [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
                continue
            }
            if {[distance $here [pin_place $driver]] > [dbu $reach]} {
                dict lappend far [$net getName] $iterm
            }
        }
    }
    dict for {name iterms} $far {
        set net [[block] findNet $name]
        set driver [[net_driver $net] getInst]
        set buffer_name ${::eco_name_prefix}_start_buffer_[expr {[llength $added] + 1}]
        set buffer [odb::dbInst_create [block] $cell $buffer_name]
        set out [odb::dbNet_create [block] ${buffer_name}_out]
        foreach iterm $iterms {
            attach $iterm $out
        }
        attach [$buffer findITerm A] $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        puts [format "eco: %s beside %s for %d new loads on %s" $buffer_name [$driver getName] [llength $iterms] $name]
        lappend added $buffer
    }
    return $added
}

# New flops get a clock branch of their own, so that no clock net of the start layout is routed again but one leaf
# net, which gains one buffer input beside its driver. For each clock, a branch buffer stands beside the ungated leaf
# buffer nearest to the new flops and is driven from its leaf net. Below it the new flops are grouped in squares of
# the given side, at most the given count to a group, and each group gets a buffer at its centre of the leaf
# buffer's cell. New port registers hang on the ungated start leaf nearest to them instead: two buffer levels below
# a start leaf, the event flops arrived 62.9 ps after the port registers' mean at SS, where the port window is
# 43.5 ps (sign-off run G12).
proc build_clock_leaves {pins side most} {
    set step [dbu $side]
    array set members {}
    foreach {iterm root} $pins {
        lappend members($root) $iterm
    }
    set created {}
    foreach root [lsort [array names members]] {
        set leaves [ungated_leaf_buffers $root]
        puts "eco: $root has [llength $leaves] ungated leaf buffers"
        set port_registers {}
        set start_leaf_flops {}
        set others {}
        foreach iterm $members($root) {
            if {[is_port_register [$iterm getInst]]} {
                lappend port_registers $iterm
            } elseif {[matches_any [string map {\\ {}} [[$iterm getInst] getName]] $::eco_start_leaf_flops]} {
                lappend start_leaf_flops $iterm
            } else {
                lappend others $iterm
            }
        }
        foreach iterm $start_leaf_flops {
            set leaf [nearest_inst [inst_centre [$iterm getInst]] $leaves]
            set leaf_net [[$leaf findITerm Y] getNet]
            set before [llength [net_loads $leaf_net]]
            attach $iterm $leaf_net
            puts [format "eco: %s on %s, %d loads before, %.1f um away" [[$iterm getInst] getName] [$leaf_net getName] \
                $before [microns [distance [inst_centre [$iterm getInst]] [inst_centre $leaf]]]]
        }
        if {[llength $port_registers] > 0} {
            set centre [mean_point [lmap iterm $port_registers {inst_centre [$iterm getInst]}]]
            set leaf [nearest_inst $centre $leaves]
            set leaf_net [[$leaf findITerm Y] getNet]
            set before [llength [net_loads $leaf_net]]
            foreach iterm $port_registers {
                attach $iterm $leaf_net
            }
            puts [format "eco: %d port registers of %s on %s, %d loads before, %.1f um from their centre" \
                [llength $port_registers] $root [$leaf_net getName] $before [microns [distance $centre [inst_centre $leaf]]]]
        }
        set members($root) $others
        if {[llength $others] == 0} {
            continue
        }
        set centre [mean_point [lmap iterm $members($root) {inst_centre [$iterm getInst]}]]
        set nearest [nearest_inst $centre $leaves]
        set nearest_distance [distance $centre [inst_centre $nearest]]
        set leaf_net [[$nearest findITerm Y] getNet]
        set master [$nearest getMaster]
        set branch [odb::dbInst_create [block] $master ${::eco_name_prefix}_clock_branch_$root]
        set branch_net [odb::dbNet_create [block] ${::eco_name_prefix}_clock_branch_$root]
        $branch_net setSigType CLOCK
        attach [$branch findITerm A] $leaf_net
        attach [$branch findITerm Y] $branch_net
        $branch setLocation {*}[$nearest getLocation]
        $branch setPlacementStatus PLACED
        lappend created $branch
        puts [format "eco: %s_clock_branch_%s (%s) on %s, %d loads before, %.1f um from the new flops' centre" \
            $::eco_name_prefix $root [$master getName] [$leaf_net getName] [llength [net_loads $leaf_net]] \
            [microns $nearest_distance]]

        set groups [dict create]
        foreach iterm $members($root) {
            lassign [inst_centre [$iterm getInst]] x y
            dict lappend groups "[expr {$x / $step}] [expr {$y / $step}]" [list $iterm $x $y]
        }
        dict for {key group} $groups {
            set group [lsort -integer -index 1 $group]
            for {set first 0} {$first < [llength $group]} {incr first $most} {
                set part [lrange $group $first [expr {$first + $most - 1}]]
                set name ${::eco_name_prefix}_clock_leaf_[llength $created]
                set buffer [odb::dbInst_create [block] $master $name]
                set net [odb::dbNet_create [block] $name]
                $net setSigType CLOCK
                attach [$buffer findITerm A] $branch_net
                attach [$buffer findITerm Y] $net
                foreach member $part {
                    attach [lindex $member 0] $net
                }
                $buffer setLocation {*}[mean_point [lmap member $part {lrange $member 1 2}]]
                $buffer setPlacementStatus PLACED
                lappend created $buffer
                puts [format "eco: %s for %d %s flops" $name [llength $part] $root]
            }
        }
    }
    return $created
}

proc nearest_inst {point insts} {
    set nearest NULL
    set nearest_distance 1e18
    foreach inst $insts {
        set gap [distance $point [inst_centre $inst]]
        if {$gap < $nearest_distance} {
            set nearest $inst
            set nearest_distance $gap
        }
    }
    if {$nearest eq "NULL"} {
        error "eco: no cell to stand near"
    }
    return $nearest
}

# buffers that drive flops' clock pins straight from the clock port's tree, through buffers and inverters only
proc ungated_leaf_buffers {root} {
    set buffers {}
    foreach net [buffer_tree_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        foreach load [net_loads $net] {
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "CLK"
                && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
                lappend buffers [$driver getInst]
                break
            }
        }
    }
    return $buffers
}

# scan enables on the nearest leaf of the enable tree that has room
proc join_scan_enable {insts} {
    set leaves {}
    foreach net [buffer_tree_nets $::scan_enable_port] {
        if {[net_driver $net] eq "NULL"} {
            continue
        }
        foreach load [net_loads $net] {
            if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SE"} {
                lappend leaves $net
                break
            }
        }
    }
    foreach inst $insts {
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL"} {
            continue
        }
        set here [inst_centre $inst]
        set best NULL
        set best_distance 1e18
        foreach net $leaves {
            if {[llength [net_loads $net]] >= $::scan_enable_leaf_loads} {
                continue
            }
            set gap [distance $here [pin_place [net_driver $net]]]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
        if {$best eq "NULL"} {
            error "eco: no scan enable leaf with room for [$inst getName]"
        }
        attach $iterm $best
    }
}

# the pin that a chain link ends at: the next flop's scan input or the scan-out buffer, behind any buffers
proc link_end {net} {
    set queue [list $net]
    set seen {}
    set ends {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        lappend seen $current
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend ends $iterm
            } elseif {[regexp {^BUF} $master] && [string match scan_out_buffer_* [$inst getName]]} {
                lappend ends $iterm
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && $next ni $seen && [llength $seen] < 4096} {
                    lappend queue $next
                }
            }
        }
    }
    return $ends
}

# the top's own chains, from each scan input to its scan-out buffer
proc top_chains {first count} {
    set chains {}
    for {set index $first} {$index < $first + $count} {incr index} {
        set net [[found [[block] findBTerm "$::scan_in_port\[$index\]"] "port $::scan_in_port $index"] getNet]
        set members {}
        while {1} {
            set ends [lmap end [link_end $net] {expr {[string match *dbITerm* $end] && [[$end getMTerm] getName] eq "SI" ? $end : [continue]}}]
            if {[llength $ends] == 0} {
                break
            }
            if {[llength $ends] > 1} {
                error "eco: chain $index forks after [llength $members] flops"
            }
            set flop [[lindex $ends 0] getInst]
            lappend members $flop
            set net [$flop findITerm QN]
            set net [$net getNet]
        }
        lappend chains $index $members
    }
    return $chains
}

# The new flops of each clock go into its chains in runs: ordered by place as the release orders a chain, cut into
# runs that fill the chains nearest to them first, and each run inserted as a whole ahead of the link's end after
# the chain member nearest to the run's first flop. Two links a run then leave the new flops, not two a flop.
proc stitch_new_flops {insts scan_in max_length} {
    set chains [top_chains $::scan_first $::scan_chains]
    array set length {}
    array set domain {}
    array set members {}
    foreach {index flops} $chains {
        set length($index) [llength $flops]
        set domain($index) [clock_root [[lindex $flops 0] findITerm CLK]]
        set members($index) $flops
    }
    array set new_flops {}
    foreach inst $insts {
        if {[$inst findITerm SI] ne "NULL"} {
            lappend new_flops([clock_root [$inst findITerm CLK]]) $inst
        }
    }
    set stitched 0
    foreach clock [lsort [array names new_flops]] {
        set order [chain_order $new_flops($clock)]
        set centre [mean_point [lmap inst $order {inst_centre $inst}]]
        set rooms {}
        foreach {index flops} $chains {
            if {$domain($index) eq $clock && $length($index) < $max_length} {
                set gap [tcl::mathfunc::min {*}[lmap flop $flops {distance $centre [inst_centre $flop]}]]
                lappend rooms [list $index [expr {$max_length - $length($index)}] $gap]
            }
        }
        set rooms [lsort -real -index 2 $rooms]
        set first 0
        foreach room $rooms {
            if {$first >= [llength $order]} {
                break
            }
            lassign $room index space
            set run [lrange $order $first [expr {$first + $space - 1}]]
            incr first [llength $run]
            insert_run $run $members($index)
            incr length($index) [llength $run]
            incr stitched [llength $run]
            puts [format "eco: %d %s flops into chain %d" [llength $run] $clock $index]
        }
        if {$first < [llength $order]} {
            error "eco: no room in the $clock chains for [expr {[llength $order] - $first}] flops"
        }
    }
    foreach {index flops} $chains {
        puts [format "eco: chain %d on %s, %d flops" $index $domain($index) $length($index)]
    }
    return $stitched
}

# a run of new flops ahead of the end of the link after the chain member nearest to its first flop
proc insert_run {run chain} {
    set nearest [nearest_inst [inst_centre [lindex $run 0]] $chain]
    set ends [lmap end [link_end [[$nearest findITerm QN] getNet]] {expr {[string match *dbITerm* $end] ? $end : [continue]}}]
    if {[llength $ends] != 1} {
        error "eco: the link after [$nearest getName] has [llength $ends] ends"
    }
    set end [lindex $ends 0]
    set previous [$end getNet]
    foreach inst $run {
        attach [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [block] "[$inst getName]_scan_q"]
            attach [$inst findITerm QN] $previous
        }
    }
    attach $end $previous
}

# repairs leave the start cells as they are, and the gates on the tight ports' nets and the output ports' paths
# at their smallest load
proc hold_start_cells {places} {
    set held {}
    foreach inst [[block] getInsts] {
        if {([dict exists $places [$inst getName]] || [is_tight_port_gate $inst] || [output_path_input $inst] ne "NULL")
            && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

# start nets: those with a driver among the start cells
proc hold_start_nets {} {
    set held {}
    foreach net [[block] getNets] {
        if {[$net isDoNotTouch] || ![signal_net $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_start_cell [$driver getInst]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_start_nets {nets} {
    foreach net $nets {
        $net setDoNotTouch 0
    }
}

# names of the nets that have a pin on a cell of the patch or its repairs
proc patched_nets {names} {
    set patched {}
    foreach name $names {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![is_start_cell [$iterm getInst]]} {
                lappend patched $name
                break
            }
        }
    }
    return $patched
}

# the named nets repaired for slew and load, every other net and every start cell held
proc repair_patched_nets {names slew_margin} {
    if {[llength $names] == 0} {
        return 0
    }
    set held [held_objects]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_nets $names]
    repair_case_ports -slew_margin $slew_margin
    unset_dont_touch [get_nets *]
    restore_held $held
    return [llength $names]
}

# data pins of start registers whose nets come from start cells alone, as timing pins
proc start_endpoints {} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {![is_start_cell $inst] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {D SI} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver ne "NULL" && [is_start_cell [$driver getInst]]} {
                lappend pins [sta::db_to_sta_pin $iterm]
            }
        }
    }
    return $pins
}

proc release_start_cells {insts} {
    foreach inst $insts {
        $inst setDoNotTouch 0
    }
}

# a router marker that names a slice would take every net on its pins: only its own nets and cells count
proc own_markers {report copy} {
    set channel [open $report r]
    set markers [read $channel]
    close $channel
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            regsub -all "inst:[$inst getName](?=\\s|$)" $markers {} markers
        }
    }
    set channel [open $copy w]
    puts -nonewline $channel $markers
    close $channel
    return $copy
}

proc report_patch {} {
    set flops 0
    set area 0.0
    set insts [lmap inst [[block] getInsts] {expr {[is_start_cell $inst] || [is_fill [$inst getMaster]] ? [continue] : $inst}}]
    foreach inst $insts {
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            incr flops
        }
        set area [expr {$area + [inst_area $inst]}]
    }
    puts [format "eco: %d new cells, %d of them flops, %.1f um2" [llength $insts] $flops $area]
    if {[info exists ::eco_path_cells]} {
        foreach name $::eco_path_cells {
            set inst [[block] findInst $name]
            set net [output_path_input $inst]
            if {$net eq "NULL"} {
                # its input was moved to a nearer buffered copy of the signal, off the port's path
                puts "eco: $name now reads a copy off the output ports' paths"
                continue
            }
            set driver [[net_driver $net] getInst]
            puts [format "eco: %s %.1f um from %s, the driver of output path net %s" $name \
                [microns [distance [inst_centre $inst] [inst_centre $driver]]] [$driver getName] [$net getName]]
        }
    }
    if {[info exists ::eco_port_gates]} {
        foreach name $::eco_port_gates {
            set inst [[block] findInst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isInputSignal] && [net_driver $net] ne "NULL"
                    && [is_port_buffer [[net_driver $net] getInst]]} {
                    puts [format "eco: %s %.1f um from port buffer %s" $name \
                        [microns [distance [inst_centre $inst] [inst_centre [[net_driver $net] getInst]]]] \
                        [[[net_driver $net] getInst] getName]]
                }
            }
        }
    }
}
