proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# rails on M1 and M2 under the cells' own, straps on M5 and M6 with the top
# layer as the block's supply pins; memories join the M5 straps from their M4 pins
proc block_power_grid {m5_pitch m6_pitch m6_offset macro_halo} {
    connect_supplies
    set_voltage_domain -name CORE -power VDD -ground VSS

    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo [lrepeat 4 $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}

    pdngen
}
