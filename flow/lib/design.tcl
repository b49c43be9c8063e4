set tech_dir $::env(TECH_DIR)
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set block_lefs {}
array set block_libs {SS {} TT {} FF {}}

proc tech_lefs {} {
    global tech_dir block_lefs
    set lefs [list $tech_dir/lef/asap7_tech_1x_201209.lef]
    lappend lefs {*}[lsort [glob $tech_dir/lef/asap7sc7p5t_*.lef]]
    lappend lefs {*}[lsort [glob $tech_dir/lef/fakeregfile_*.lef]]
    return [concat $lefs $block_lefs]
}

# the first threshold named gives the flops and clock buffers
proc tech_libs {corner} {
    global tech_dir flow_vt block_libs
    set libs {}
    foreach vt $flow_vt {
        lappend libs {*}[lsort [glob $tech_dir/lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]]
    }
    # the memories have a typical view only, read at every corner
    lappend libs {*}[lsort [glob $tech_dir/lib/fakeregfile_*.lib]]
    return [concat $libs $block_libs($corner)]
}

# one corner, or several under their names (setup at the first, hold at all)
proc read_libraries {{corners SS}} {
    if {[llength $corners] == 1} {
        foreach lib [tech_libs $corners] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [tech_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_wire_values {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

proc stage_file {stage suffix} {
    global flow_dir
    return $flow_dir/$stage.$suffix
}

# a saved stage with the block's constraints; behind the clock tree the
# constraints are read as sign-off reads them, with propagated clocks
proc load_stage {stage {corners SS} {sdc ""}} {
    global flow_sdc
    if {$sdc eq ""} {
        set sdc $flow_sdc
    }
    read_libraries $corners
    read_db [stage_file $stage odb]
    set tree_built [expr {[string index $stage 0] >= 4}]
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    read_wire_values
}

# the constraints of one mode where the block has them by mode, else the flow's
proc mode_sdc {mode} {
    global flow_sdc
    set name ${mode}_sdc
    global $name
    if {[info exists $name]} {
        return [set $name]
    }
    return $flow_sdc
}

# hold under each mode in turn, so that shift paths get their hold cells too;
# the functional set stays loaded at the end
proc repair_hold_by_mode {margin} {
    repair_timing -hold -hold_margin $margin
    if {[mode_sdc shift] eq [mode_sdc func]} {
        return
    }

    # the functional set cuts the scan ports out by false paths, which a later
    # read_sdc keeps: take them back before the shift set is read
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -to [all_outputs]
    read_sdc [mode_sdc shift]
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $margin
    read_sdc [mode_sdc func]
    set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_sdc [stage_file $stage sdc]
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {round(double($value) / $grid) * $grid}]
}

# options of the router's extraction, which the tools' make include passes
proc extraction_options {} {
    return [expr {[info exists ::env(FLOW_EXTRACT_OPTIONS)] ? $::env(FLOW_EXTRACT_OPTIONS) : ""}]
}
