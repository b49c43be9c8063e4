# kit folder and corner: set either before this file is sourced, else the installed platform at SS
if {![info exists asap7_platform]} {
    set asap7_platform $::env(FLOW_HOME)/platforms/asap7
}
if {![info exists integration_corner]} {
    set integration_corner SS
}

# The keep-out below needs a linked design, so this file is sourced after the design is read, with the
# technology LEF and the kit's RVT and LVT cell LEFs and never its SLVT LEF.
set design_block [ord::get_db_block]
if {$design_block eq "NULL"} {
    error "integration setup: no design is loaded; read it with its LEFs first"
}
set slvt_instances 0
foreach inst [$design_block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt_instances
    }
}
if {$slvt_instances > 0} {
    error "integration setup: $slvt_instances SLVT instances in [$design_block getName]"
}

# RVT and LVT timing at the corner, the same files as the block's own flow reads
set corner $integration_corner
foreach vt {RVT LVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
            SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $asap7_platform/lib/NLDM/asap7sc7p5t_$name
    }
}

# The memories inside mda_slice have a typical view only, which serves every corner.
read_liberty $asap7_platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $asap7_platform/lib/NLDM/fakeregfile_64x64.lib

# The chip has no SLVT implant mask, so an SLVT cell that another set-up has read is kept out too. The rest
# are the cells that the block's own flow keeps out: the small xp cells, and flops without a scan twin.
set keep_out {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set kept_cells [lsort -unique [get_lib_cells -quiet [lmap pattern $keep_out {string cat */ $pattern}]]]
if {[llength $kept_cells] == 0} {
    error "integration setup: no library cell matches the keep-out list"
}
set_dont_use $kept_cells
set slvt_cells [get_lib_cells -quiet */*_ASAP7_75t_SL]
puts "integration setup: RVT and LVT at $integration_corner, [llength $kept_cells] library cells kept out,\
    [llength $slvt_cells] of them SLVT, no SLVT instance in [$design_block getName]"
