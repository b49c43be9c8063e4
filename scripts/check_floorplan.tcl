proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "input $name not given"
    }
    return $default
}

set failed 0
set targets {}
if {[catch {
    set level [input CHECK_LEVEL]
    source [input CHECK_TARGETS [file join [file dirname [info script]] floorplan_targets.tcl]]
    set lefs [input CHECK_LEFS]
} message]} {
    puts "floorplan check: cannot start: $message: FAIL"
    exit 2
}

proc target {name} {
    global targets level
    if {[dict exists $targets $level $name]} {
        return [dict get $targets $level $name]
    }
    return [dict get $targets $name]
}

proc has_target {name} {
    global targets level
    return [dict exists $targets $level $name]
}

proc open_def {def} {
    global lefs
    if {![file readable $def]} {
        error "cannot read $def"
    }
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
        if {![file readable $lef]} {
            error "cannot read $lef"
        }
        odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $def
    return [[$db getChip] getBlock]
}

# a miss that signoff/pending lists as floorplan_ITEM is printed as pending and does not fail the check
proc pending_row {item} {
    if {![info exists ::env(CHECK_PENDING)] || ![file readable $::env(CHECK_PENDING)]} {
        return 0
    }
    set channel [open $::env(CHECK_PENDING) r]
    set text [read $channel]
    close $channel
    return [regexp -line "^floorplan_$item\\s" $text]
}

proc report {item figure pass} {
    global failed
    set word PASS
    if {!$pass} {
        if {[pending_row $item]} {
            set word PENDING
        } else {
            set word FAIL
            set failed 1
        }
    }
    puts [format "%-22s %-58s %s" $item $figure $word]
}

# run one item, and fail it on anything that it cannot read
proc item {name body} {
    global items skipped
    if {[llength $items] > 0 && $name ni $items} {
        return
    }
    if {[dict exists $skipped $name]} {
        puts [format "%-22s %-58s %s" $name "not checked here: [dict get $skipped $name]" SKIPPED]
        return
    }
    incr ::items_run
    if {[catch {uplevel 1 $body} message]} {
        report $name "cannot check: [lindex [split $message \n] 0]" 0
    }
}

proc um {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

proc is_block {inst} {
    return [[$inst getMaster] isBlock]
}

proc is_filler {inst} {
    return [regexp [target filler_pattern] [[$inst getMaster] getName]]
}

proc cell_counts {block} {
    set cells 0
    set srams 0
    foreach inst [$block getInsts] {
        if {[regexp [target sram_pattern] [[$inst getMaster] getName]]} {
            incr srams
        } elseif {![is_block $inst] && ![is_filler $inst]} {
            incr cells
        }
    }
    return [list $cells $srams]
}

proc core_box {block} {
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        error "no rows"
    }
    set box [[lindex $rows 0] getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    foreach row $rows {
        set box [$row getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# the tracks of one layer whose minimum-width wire lies within a span, with the offset and pitch of the router's
# grid
proc grid_tracks {layer offset low high} {
    set pitch [$layer getPitch]
    set half [expr {[$layer getWidth] / 2}]
    set tracks {}
    set first [expr {$low + (($offset - $low) % $pitch + $pitch) % $pitch}]
    for {set y $first} {$y + $half <= $high} {incr y $pitch} {
        if {$y - $half >= $low} {
            lappend tracks $y
        }
    }
    return $tracks
}

# a track is free for the parent where a minimum-width wire on it keeps its spacing from every shape of the
# block, taken as the spacing table gives it for the wider of the two; shapes are {y1 y2 width}
proc track_free {layer y shapes} {
    set half [expr {[$layer getWidth] / 2}]
    foreach shape $shapes {
        lassign $shape y1 y2 width
        set space [$layer getSpacing [expr {max($width, [$layer getWidth])}] 0]
        if {$y + $half + $space > $y1 && $y - $half - $space < $y2} {
            return 0
        }
    }
    return 1
}

# a track is reserved in the block where its minimum-width wire lies inside a blockage across the whole die
# and keeps its spacing from every supply strap
proc track_reserved {layer y reserved straps} {
    set half [expr {[$layer getWidth] / 2}]
    set inside 0
    foreach span $reserved {
        if {$y - $half >= [lindex $span 0] && $y + $half <= [lindex $span 1]} {
            set inside 1
            break
        }
    }
    return [expr {$inside && [track_free $layer $y $straps]}]
}

# at least the share of the tracks: a third of 2,611 tracks is 870.33, so 871 meet it and 870 do not
proc tracks_meet {counts share} {
    lassign $counts free total
    return [expr {$total > 0 && $free >= $total * $share - 1e-9}]
}

# where a clock pin's net comes from, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return unconnected
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} ? $iterm : [continue]}
        }]
        set clock [lsearch -inline -regexp [lmap i $inputs {[$i getMTerm] getName}] {^(CLK|CK|GCLK)$}]
        if {$clock ne ""} {
            set net [[$inst findITerm $clock] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return loop
}

# the next scan input on a net: a flop's SI pin, or the chain's output port, seen through buffers and inverters
proc next_in_chain {net out_name at_port} {
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $out_name] >= 0} {
                return [list port $out_name]
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_block $inst]} {
                    if {$at_port} {
                        return [list block [$inst getName]]
                    }
                    continue
                }
                set outputs [lmap o [$inst getITerms] {expr {[$o isOutputSignal] && [$o getNet] ne "NULL" ? $o : [continue]}}]
                set inputs [lmap i [$inst getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                    lappend further [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $further
    }
    return {}
}

# the flops of one chain, from its scan input port to its scan output port
proc trace_chain {block bit} {
    set in [$block findBTerm "scan_in\[$bit\]"]
    set out [$block findBTerm "scan_out\[$bit\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        error "no port scan_in/scan_out\[$bit\]"
    }
    set net [$in getNet]
    set flops {}
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            error "chain $bit is broken after [llength $flops] flops"
        }
        set next [next_in_chain $net "scan_out\[$bit\]" [expr {[llength $flops] == 0}]]
        switch [lindex $next 0] {
            port {return $flops}
            block {return $next}
            flop {}
            default {error "chain $bit is broken after [llength $flops] flops"}
        }
        set inst [lindex $next 1]
        if {[dict exists $seen [$inst getName]]} {
            error "chain $bit loops at [$inst getName]"
        }
        dict set seen [$inst getName] 1
        lappend flops $inst
        set net NULL
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set net [$output getNet]
            }
        }
    }
}

if {[catch {set block [open_def [input CHECK_DEF]]} message]} {
    puts "floorplan check of $level: cannot read the layout: $message: FAIL"
    exit 2
}
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[is_block $inst] ? $inst : [continue]}}]
# a routed layout is held to the items that it can show, named in CHECK_ITEMS
set items [input CHECK_ITEMS " "]
set items_run 0

# items left out of this run, each with its reason: CHECK_SKIP holds lines of an item and its reason
set skipped [dict create]
foreach line [split [input CHECK_SKIP " "] \n] {
    if {[regexp {^\s*(\S+)\s+(\S.*)$} $line -> name reason]} {
        dict set skipped $name $reason
    }
}
puts "floorplan check of $level: [input CHECK_DEF][expr {[llength $items] ? ", items $items" : ""}]"

if {[has_target utilization_pct]} {
    item utilization {
        set start [open_def [input CHECK_FLOORPLAN_DEF [input CHECK_DEF]]]
        set area 0.0
        foreach inst [$start getInsts] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        lassign [core_box $start] x1 y1 x2 y2
        set share [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}]
        set goal [target utilization_pct]
        set tolerance [target utilization_tolerance_pct]
        report utilization [format "%.1f%% at the floorplan (%.1f +- %.1f)" $share $goal $tolerance] \
            [expr {abs($share - $goal) <= $tolerance}]
    }
}

if {[has_target channel_max_um]} {
    item channels {
        set widest 0.0
        set count 0
        foreach a $macros {
            set box [$a getBBox]
            set gap ""
            foreach b $macros {
                set other [$b getBBox]
                if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] >= [$box yMax]} {
                    set space [um $block [expr {[$other yMin] - [$box yMax]}]]
                    if {$gap eq "" || $space < $gap} {
                        set gap $space
                    }
                }
            }
            if {$gap ne ""} {
                set widest [expr {max($widest, $gap)}]
                incr count
            }
        }
        set limit [target channel_max_um]
        report channels [format "%d channels, widest %.2f um (at most %.1f)" $count $widest $limit] \
            [expr {$count > 0 && $widest <= $limit}]
    }
}

item keepouts {
    set halo [expr {round([target keepout_um] * [$block getDefUnits])}]
    set boxes {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
    }
    set inside 0
    set example ""
    foreach inst [$block getInsts] {
        if {[is_block $inst] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keepout $boxes {
            lassign $keepout x1 y1 x2 y2 name
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                incr inside
                set example " ([$inst getName] by $name)"
                break
            }
        }
    }
    report keepouts [format "%d cells within %.1f um of %d macros%s" $inside [target keepout_um] \
        [llength $macros] $example] [expr {$inside == 0 && [llength $macros] > 0}]
}

item pin_sides {
    set strip_bottom 0
    foreach macro $macros {
        set strip_bottom [expr {max($strip_bottom, [[$macro getBBox] yMax])}]
    }
    set wrong {}
    set placed 0
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set side ""
        foreach {pattern edge} [target pin_sides] {
            if {[string match $pattern [$term getName]]} {
                set side $edge
                break
            }
        }
        set box [$term getBBox]
        set at ""
        if {[$box xMin] <= [$die xMin]} {
            set at west
        } elseif {[$box xMax] >= [$die xMax]} {
            set at east
        } elseif {[$box yMax] >= [$die yMax]} {
            set at north
        } elseif {[$box yMin] <= [$die yMin]} {
            set at south
        }
        if {$at eq "east" && [$box yMin] >= $strip_bottom} {
            set at east_strip
        }
        incr placed
        if {$side ne $at && !($side eq "east" && $at eq "east_strip")} {
            lappend wrong "[$term getName] $at"
        }
    }
    report pin_sides [format "%d ports, %d off their side%s" $placed [llength $wrong] \
        [expr {[llength $wrong] ? " ([lindex $wrong 0])" : ""}]] [expr {$placed > 0 && [llength $wrong] == 0}]
}

if {[has_target block_orientation]} {
    item orientation {
        set wrong {}
        foreach macro $macros {
            if {![regexp {(\d+)\D*$} [$macro getName] -> index]} {
                error "block [$macro getName] has no index"
            }
            set want [dict get [target block_orientation] [expr {$index % 2 ? "odd" : "even"}]]
            if {[$macro getOrient] ne $want} {
                lappend wrong "[$macro getName] [$macro getOrient]"
            }
        }
        report orientation [format "%d blocks, %d not as planned (odd mirrored MY)%s" [llength $macros] \
            [llength $wrong] [expr {[llength $wrong] ? " ([lindex $wrong 0])" : ""}]] \
            [expr {[llength $macros] > 0 && [llength $wrong] == 0}]
    }
}

if {[has_target sram_pairs_gap_um]} {
    item orientation {
        set gap_limit [expr {round([target sram_pairs_gap_um] * [$block getDefUnits])}]
        set srams [lmap m $macros {expr {[regexp [target sram_pattern] [[$m getMaster] getName]] ? $m : [continue]}}]
        set unpaired {}
        foreach sram $srams {
            set box [$sram getBBox]
            set pins_west [expr {[$sram getOrient] in {R0 MX}}]
            set partner ""
            foreach other $srams {
                set obox [$other getBBox]
                if {$other eq $sram || [$obox yMin] != [$box yMin]} {
                    continue
                }
                set other_west [expr {[$other getOrient] in {R0 MX}}]
                if {$pins_west && !$other_west && [$obox xMin] >= [$box xMax] && [$obox xMin] - [$box xMax] <= $gap_limit} {
                    set partner $other
                } elseif {!$pins_west && $other_west && [$box xMin] >= [$obox xMax] && [$box xMin] - [$obox xMax] <= $gap_limit} {
                    set partner $other
                }
            }
            if {$partner eq ""} {
                lappend unpaired [$sram getName]
            }
        }
        report orientation [format "%d SRAMs, %d not back to back with a mirrored neighbour%s" [llength $srams] \
            [llength $unpaired] [expr {[llength $unpaired] ? " ([lindex $unpaired 0])" : ""}]] \
            [expr {[llength $srams] > 0 && [llength $unpaired] == 0}]
    }
}

item chains {
    set ports [lmap term [$block getBTerms] {
        expr {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit] ? $bit : [continue]}
    }]
    set own 0
    set longest 0
    set mixed {}
    foreach bit [lsort -integer $ports] {
        set flops [trace_chain $block $bit]
        if {[lindex $flops 0] eq "block"} {
            continue
        }
        incr own
        set longest [expr {max($longest, [llength $flops])}]
        set domains [lsort -unique [lmap flop $flops {clock_source [[$flop findITerm CLK] getNet]}]]
        if {[llength $domains] != 1} {
            lappend mixed "$bit: $domains"
        }
    }
    set limit [target chain_flops_max]
    report chains [format "%d own chains (%d planned), longest %d flops (at most %d), %d mixed%s" $own \
        [target chains] $longest $limit [llength $mixed] [expr {[llength $mixed] ? " ([lindex $mixed 0])" : ""}]] \
        [expr {$own == [target chains] && $longest <= $limit && $longest > 0 && [llength $mixed] == 0}]
}

item routing_layers {
    set top [[$tech findLayer [target top_signal_layer]] getRoutingLevel]
    set settings [read [set channel [open [input CHECK_SETTINGS]]]]
    close $channel
    if {![regexp -line {^\s*set\s+signal_layers\s+\{?M(\d+)-M(\d+)\}?} $settings -> low high]} {
        error "no signal_layers in [input CHECK_SETTINGS]"
    }
    set above {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
                    lappend above [$net getName]
                    break
                }
            }
        }
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    lappend above [$term getName]
                }
            }
        }
    }
    foreach macro [lsort -unique [lmap m $macros {$m getMaster}]] {
        foreach term [$macro getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top} {
                        lappend above "[$macro getName]/[$term getName]"
                    }
                }
            }
        }
    }
    set supply {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend supply [[$box getTechLayer] getName]
                }
            }
        }
    }
    set supply [lsort -unique $supply]
    set supply_top [[$tech findLayer [target supply_top_layer]] getRoutingLevel]
    set stray [lmap layer $supply {expr {[[$tech findLayer $layer] getRoutingLevel] > $supply_top ? $layer : [continue]}}]
    set missing [lmap layer [target supply_layers] {expr {$layer in $supply ? [continue] : $layer}}]
    report routing_layers [format "signals M%d-M%d (to %s), %d shapes above, supply on %s" $low $high \
        [target top_signal_layer] [llength $above] [join $supply ,]] \
        [expr {"M$high" eq [target top_signal_layer] && [llength $above] == 0 && [llength $stray] == 0 && [llength $missing] == 0}]
}

item m6_reservation {
    set m6 [$tech findLayer M6]
    set all_counts {}
    if {[target m6_from] eq "blocks"} {
        # each placed copy of a block, on the parent's tracks, against the block's abstract
        set grid [$block findTrackGrid $m6]
        if {$grid eq "NULL" || [llength [$grid getGridY]] == 0} {
            error "the parent has no M6 tracks"
        }
        set offset [lindex [$grid getGridY] 0]
        # copies of one block on the same track phase count alike, so each master and phase is counted once
        set counted [dict create]
        foreach inst $macros {
            set master [$inst getMaster]
            if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
                error "[$inst getName]: orientation [$inst getOrient] is not counted"
            }
            set phase [expr {(($offset - [lindex [$inst getOrigin] 1]) % [$m6 getPitch] + [$m6 getPitch]) % [$m6 getPitch]}]
            set key [list [$master getName] $phase]
            if {![dict exists $counted $key]} {
                set shapes {}
                foreach box [$master getObstructions] {
                    if {[$box getTechLayer] eq $m6} {
                        lappend shapes [list [$box yMin] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
                    }
                }
                foreach term [$master getMTerms] {
                    foreach pin [$term getMPins] {
                        foreach box [$pin getGeometry] {
                            if {[$box getTechLayer] eq $m6} {
                                lappend shapes [list [$box yMin] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
                            }
                        }
                    }
                }
                set free 0
                set total 0
                foreach y [grid_tracks $m6 $phase 0 [$master getHeight]] {
                    incr total
                    incr free [track_free $m6 $y $shapes]
                }
                dict set counted $key [list $free $total]
            }
            lappend all_counts [dict get $counted $key]
        }
    } else {
        # the block's own blockages, across its die
        set die [$block getDieArea]
        set reserved {}
        foreach blockage [$block getObstructions] {
            set box [$blockage getBBox]
            if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
                lappend reserved [list [$box yMin] [$box yMax]]
            }
        }
        if {[llength $reserved] == 0} {
            error "no M6 routing blockages across the die reserve tracks for the top"
        }
        set straps {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $m6} {
                        lappend straps [list [$box yMin] [$box yMax] [expr {min([$box getDX], [$box getDY])}]]
                    }
                }
            }
        }
        set grid [$block findTrackGrid $m6]
        if {$grid eq "NULL" || [llength [$grid getGridY]] == 0} {
            error "the block has no M6 tracks"
        }
        set free 0
        set total 0
        foreach y [grid_tracks $m6 [lindex [$grid getGridY] 0] [$die yMin] [$die yMax]] {
            incr total
            incr free [track_reserved $m6 $y $reserved $straps]
        }
        lappend all_counts [list $free $total]
    }
    set met [expr {[llength $all_counts] > 0}]
    set worst {0 0}
    foreach counts $all_counts {
        set met [expr {$met && [tracks_meet $counts [target m6_free_min]]}]
        if {[lindex $worst 1] == 0 || [lindex $counts 0] * [lindex $worst 1] < [lindex $worst 0] * [lindex $counts 1]} {
            set worst $counts
        }
    }
    lassign $worst free total
    report m6_reservation [format "%d of %d M6 tracks for the top's wires over the slice, %.2f%% (at least %d)" \
        $free $total [expr {$total ? 100.0 * $free / $total : 0}] [expr {int(ceil($total * [target m6_free_min] - 1e-9))}]] $met
}

item slvt {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp [target slvt_pattern] [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    report slvt [format "%d SLVT instances" [llength $found]] [expr {[llength $found] == 0}]
}

if {[has_target placed_cells]} {
    set counts [cell_counts $block]
    item placed_cells {
        set inner [open_def [input CHECK_BLOCK_DEF]]
        lassign [cell_counts $inner] block_cells block_srams
        lassign $counts own_cells own_srams
        set total [expr {$own_cells + [llength $macros] * $block_cells}]
        set goal [target placed_cells]
        set tolerance [target placed_cells_tolerance_pct]
        report placed_cells [format "%d = %d + %d x %d (plan %d +- %.0f%%, requirements' estimate about %d)" \
            $total $own_cells [llength $macros] $block_cells $goal $tolerance [target placed_cells_estimate]] \
            [expr {abs($total - $goal) <= $goal * $tolerance / 100.0}]
        set srams [expr {$own_srams + [llength $macros] * $block_srams}]
        report srams [format "%d = %d + %d x %d (%d)" $srams $own_srams [llength $macros] $block_srams \
            [target srams]] [expr {$srams == [target srams]}]
    }
}

if {$items_run == 0 || $items_run < [llength $items]} {
    puts "floorplan check of $level: $items_run items run of those named: FAIL"
    exit 1
}
if {$failed} {
    puts "floorplan check of $level: FAIL"
    exit 1
}
puts "floorplan check of $level: PASS"
exit 0
