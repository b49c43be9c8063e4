
set slvt_name {^\S+_ASAP7_75t_SL$}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc cell_names {text} {
    set names {}
    foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {
        lappend names $name
    }
    foreach {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text] {
        lappend names $name
    }
    return $names
}

proc slvt_cells {text} {
    global slvt_name
    return [lsearch -all -inline -regexp [cell_names $text] $slvt_name]
}

# drop liberty cell groups and lef macros whose name is an slvt cell
proc strip_slvt {text} {
    global slvt_name
    set kept {}
    set skip_depth -1
    set skip_macro ""
    set depth 0
    foreach line [split $text \n] {
        if {$skip_macro ne ""} {
            if {[regexp "^\\s*END\\s+$skip_macro\\s*$" $line]} {
                set skip_macro ""
            }
            continue
        }
        if {$skip_depth < 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name] && [regexp $slvt_name $name]} {
                set skip_macro $name
                continue
            }
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] && [regexp $slvt_name $name]} {
                set skip_depth $depth
            }
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$skip_depth >= 0} {
            if {$depth <= $skip_depth} {
                set skip_depth -1
            }
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

proc check_files {files} {
    set failed 0
    foreach path $files {
        set found [slvt_cells [read_text $path]]
        if {[llength $found] > 0} {
            puts stderr "SLVT cells in $path: [llength $found] ([lrange $found 0 4])"
            set failed 1
        }
    }
    return $failed
}

if {[lindex $argv 0] eq "-check"} {
    set files [lrange $argv 1 end]
    if {[llength $files] == 0 || [check_files $files]} {
        exit 1
    }
    puts "no SLVT cell in [llength $files] files"
    exit 0
}

set out [lindex $argv 0]
if {$out eq ""} {
    puts stderr "usage: setup.tcl OUT_DIR | -check FILE.."
    exit 2
}
set kit $env(FLOW_HOME)/platforms/asap7

# files the design reads
set lefs [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/fakeregfile_128x64.lef \
    $kit/lef/fakeregfile_64x64.lef]
set libs [list $kit/lib/NLDM/fakeregfile_128x64.lib $kit/lib/NLDM/fakeregfile_64x64.lib]
foreach corner {SS TT FF} {
    foreach vt {RVT LVT} {
        lappend libs \
            $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
}

file mkdir $out/lef $out/lib
set written {}
set removed 0
foreach {kind sources} [list lef $lefs lib $libs] {
    foreach source $sources {
        set text [read_text $source]
        set slvt [slvt_cells $text]
        if {[llength $slvt] > 0} {
            set text [strip_slvt $text]
            incr removed [llength $slvt]
        }
        set target $out/$kind/[file rootname [file tail $source]]
        if {![string match *.gz $source]} {
            set target $out/$kind/[file tail $source]
        }
        write_text $target $text
        lappend written $target
    }
}

if {[check_files $written]} {
    exit 1
}
puts "tech: [llength $written] files in $out, $removed SLVT cells removed, none left"
