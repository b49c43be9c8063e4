proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# rails on M1 and M2 under the cells' own, straps on M5 and M6 with the top
# layer as the block's supply pins; memories join the M5 straps from their M4
# pins. The M6 strap pairs come in sets from south to north, each a width and
# a count.
proc block_power_grid {m5_width m5_pitch m6_sets m6_pitch m6_offset macro_halo} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
    set offset $m6_offset
    foreach {width count} $m6_sets {
        add_pdn_stripe -grid core -layer M6 -width $width -spacing 0.096 -pitch $m6_pitch -offset $offset -number_of_straps $count
        set offset [expr {$offset + $count * $m6_pitch}]
    }
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}

    pdngen
}
