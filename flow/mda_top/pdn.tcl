add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows in the spine and strips, m7 over the whole die, m8 and m9 mesh to the bumps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# m5 at half the m6 pitch: at 5.4 um the clock buffers at the spine's row ends, up to 5 um of rail from
# the nearest strap, dropped 14 mV
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width [dict get $m7_strap width] -pitch [dict get $m7_strap pitch] -offset 2.0
add_pdn_stripe -grid top -layer M8 -width [dict get $mesh_strap width] -pitch [dict get $mesh_strap pitch] -offset 2.0
add_pdn_stripe -grid top -layer M9 -width [dict get $mesh_strap width] -pitch [dict get $mesh_strap pitch] -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# vias above m6 at the deck's cut spacing, since the default arrays break it
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slice supply pins on m6 meet the m7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen -dont_add_pins

# bumps: each rail on a square pitch, the two rails offset by half a pitch in both directions,
# with a supply pin on every m9 strap of the rail under the pad
proc add_bumps {net_name offset} {
    global bump_pitch bump_pad bump_points die_width die_height dbu
    set net [[block] findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set m9 [[[block] getTech] findLayer M9]
    # each strap's extent; a pad's pin stays on the strap, which ends short of the die edge
    array set low {}
    array set high {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                set key [list [$box xMin] [$box xMax]]
                set low($key) [expr {[info exists low($key)] ? min($low($key), [$box yMin]) : [$box yMin]}]
                set high($key) [expr {[info exists high($key)] ? max($high($key), [$box yMax]) : [$box yMax]}]
            }
        }
    }
    set straps [lsort [array names low]]
    set half [expr {round($bump_pad / 2 * $dbu)}]
    set count 0
    for {set x [expr {$offset + $bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$offset + $bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            set cx [expr {round($x * $dbu)}]
            set cy [expr {round($y * $dbu)}]
            set pin [odb::dbBPin_create $term]
            foreach strap $straps {
                lassign $strap x1 x2
                set y1 [expr {max($low($strap), $cy - $half)}]
                set y2 [expr {min($high($strap), $cy + $half)}]
                if {$x2 > $cx - $half && $x1 < $cx + $half && $y2 > $y1} {
                    odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
                    # feed points spread along the strap where the pad covers it
                    for {set point 0} {$point < $bump_points} {incr point} {
                        lappend ::sources($net_name) [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2.0 / $dbu}] \
                            [expr {($y1 + ($y2 - $y1) * ($point + 0.5) / $bump_points) / $dbu}]]
                    }
                }
            }
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    return $count
}

# feed points for the drop analysis on each strap under each pad
array set sources {}
set vdd_bumps [add_bumps VDD 0.0]
set vss_bumps [add_bumps VSS [expr {$bump_pitch / 2}]]
puts [format "power: %d VDD and %d VSS bumps, %.0f um apart on each rail, m8/m9 straps %.1f um every %.1f um" \
    $vdd_bumps $vss_bumps $bump_pitch [dict get $mesh_strap width] [dict get $mesh_strap pitch]]
set channel [open $flow_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
    puts $channel "sources.$net_name = \[[join $sources($net_name) {, }]\]"
}
close $channel
