set design [lindex $argv 0]
set out $env(SYNTH_DIR)
set tech $env(TECH_DIR)
file mkdir $out
set_thread_count $env(FLOW_THREADS)

# slow corner, the first threshold named first
foreach vt $env(SYNTH_VT) {
    foreach lib [lsort [glob $tech/lib/asap7sc7p5t_*_${vt}_SS_*.lib]] {
        read_liberty $lib
    }
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $tech/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $tech/lef/asap7sc7p5t_*.lef $tech/lef/fakeregfile_*.lef]] {
    read_lef $lef
}

# every flop must have a scan twin (SDFH) for the swap after the floorplan;
# the small xp cells stay out as in the kit's own flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers as written, so that the rtl check and equivalence can pair them
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# sources from the file list; headers beside the list are found too
set sources {}
set includes [list -include [file dirname $env(SYNTH_FILES)]]
set list_file [open $env(SYNTH_FILES) r]
foreach word [regsub -all -line {(//|#).*$} [read $list_file] {}] {
    if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
        foreach path [split [string trimright $folder +] +] {
            lappend includes -include $path
        }
    } elseif {[regexp {^-I(.+)$} $word -> folder]} {
        lappend includes -include $folder
    } else {
        lappend sources $word
    }
}
close $list_file
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $design {*}$includes {*}$boxes {*}$sources
if {$env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $env(SYNTH_RESETS)
}

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

file delete -force $out/stages
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$design.v

# summary
set cells [get_cells *]
set flops [get_cells -quiet * -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set buffers [get_cells -quiet * -filter "is_buffer == true"]
set inverters [get_cells -quiet * -filter "is_inverter == true"]
set macros [get_cells -quiet * -filter "is_macro == true"]
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
set report [open $out/report.txt w]
puts $report [format "design     %s" $design]
puts $report [format "cells      %d" [llength $cells]]
puts $report [format "flops      %d" [llength $flops]]
puts $report [format "buffers    %d" [llength $buffers]]
puts $report [format "inverters  %d" [llength $inverters]]
puts $report [format "macros     %d" [llength $macros]]
puts $report [format "area_um2   %.1f" $area]

# slack by the estimate of the layout (FLOW-040), and by ideal clocks with
# wires by fan-out alone, which leaves wide nets unbuffered
set estimate_slack 1e30
set channel [open $out/estimate.txt r]
foreach {match slack} [regexp -all -inline {slack (-?[0-9.]+)} [read $channel]] {
    set estimate_slack [expr {min($estimate_slack, $slack)}]
}
close $channel
puts $report [format "wns_ps     %.1f" [expr {min(0.0, $estimate_slack)}]]
puts $report [format "slack_ps   %.1f" $estimate_slack]
puts $report [format "fanout_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
puts $report [format "fanout_tns_ps %.1f" [total_negative_slack -max]]
close $report
