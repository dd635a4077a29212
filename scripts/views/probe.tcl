# Port timing of the flat layout or of its boundary model at one corner

foreach name {PROBE_SIDE PROBE_LIBS PROBE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "probe: $name is not set"
        exit 1
    }
}
set side $::env(PROBE_SIDE)

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "probe: $name is not set"
        exit 1
    }
    return $::env($name)
}

foreach file $::env(PROBE_LIBS) {
    read_liberty $file
}

# Flat layout
# The model's own SDC is read as the model was written from it, then every
# clocked port is set to arrive or be required at its clock's edge, and the
# uncertainty goes, so that both sides are timed alike.
if {$side eq "flat"} {
    set spef [need PROBE_SPEF]
    read_db [need PROBE_DB]
    read_spef $spef
    set ::clock_tree_built 1
    source [need PROBE_SDC]
    # A load set before the SDC asked for arrivals is seen only once the SPEF is read again.
    read_spef $spef
    set_propagated_clock [all_clocks]

    set clocks {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        lappend clocks [list [get_name $clock] [get_property $clock period] [get_full_name [lindex $sources 0]]]
    }
    set loads {}
    set sdc_file [file rootname $::env(PROBE_OUT)].sdc
    write_sdc -digits 6 $sdc_file
    set handle [open $sdc_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$} $line -> load port]} {
            dict set loads $port $load
        }
    }
    close $handle

    # The clock of each port's own delay
    set inputs {}
    set outputs {}
    set unclocked {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in [lmap clock $clocks { lindex $clock 2 }]} continue
        set found {}
        foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            set clock [get_property $end startpoint_clock]
            if {$clock ne "" && $clock ne "NULL" && [get_name $clock] ni $found} {
                lappend found [get_name $clock]
            }
        }
        if {[llength $found]} {
            dict set inputs $name $found
        } else {
            lappend unclocked $name
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set found {}
        foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            if {$clock ne "" && $clock ne "NULL" && [get_name $clock] ni $found} {
                lappend found [get_name $clock]
            }
        }
        dict set outputs $name $found
    }
    unset_clock_uncertainty [all_clocks]
    dict for {name found} $inputs {
        foreach clock $found {
            unset_input_delay -clock [get_clocks $clock] [get_ports $name]
            set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $name]
        }
    }
    dict for {name found} $outputs {
        foreach clock $found {
            unset_output_delay -clock [get_clocks $clock] [get_ports $name]
            set_output_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $name]
        }
    }
} elseif {$side eq "model"} {
    set handle [open [need PROBE_PORTS]]
    set clocks {}
    set inputs {}
    set outputs {}
    set unclocked {}
    set loads {}
    foreach line [split [read $handle] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            clock { lappend clocks [lrange $fields 1 3] }
            input { dict lappend inputs [lindex $fields 1] [lindex $fields 2] }
            output { if {[lindex $fields 2] ne "-"} { dict lappend outputs [lindex $fields 1] [lindex $fields 2] } }
            load { dict set loads [lindex $fields 1] [lindex $fields 2] }
        }
    }
    close $handle

    # Wrapper
    # The model's cell stands alone in a top of the same ports, taken from the
    # routed netlist.
    set netlist [open [need PROBE_NETLIST]]
    set declarations {}
    set names {}
    foreach line [split [read $netlist] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction bus name]} {
            if {$direction eq "inout"} continue
            lappend declarations "  $direction $bus$name;"
            lappend names $name
        }
        if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7_)} $line]} break
    }
    close $netlist
    set wrapper [file rootname $::env(PROBE_OUT)]_top.v
    set handle [open $wrapper w]
    puts $handle "module intra_pred_top ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  intra_pred u_block ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design intra_pred_top

    foreach clock $clocks {
        lassign $clock name period port
        create_clock -name $name -period $period [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    dict for {port load} $loads {
        set_load $load [get_ports $port]
    }
    dict for {name found} $inputs {
        foreach clock $found {
            set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $name]
        }
    }
    dict for {name found} $outputs {
        foreach clock $found {
            set_output_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $name]
        }
    }
} else {
    puts "probe: PROBE_SIDE is $side, not flat or model"
    exit 1
}

# Worst path of each port
proc worst {args} {
    set best ""
    foreach end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set arrival [get_property $end arrival]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack $arrival]
        }
    }
    return $best
}

set handle [open $::env(PROBE_OUT) w]
set periods {}
foreach clock $clocks {
    puts $handle [join [concat clock $clock] \t]
    dict set periods [lindex $clock 0] [lindex $clock 1]
}
dict for {port load} $loads {
    puts $handle "load\t$port\t$load"
}
set missing 0
dict for {name found} $inputs {
    foreach clock $found {
        set setup [worst -from [get_ports $name] -path_delay max]
        set hold [worst -from [get_ports $name] -path_delay min]
        set setup_text [expr {$setup eq "" ? "-" : [format %.3f [expr {[dict get $periods $clock] - [lindex $setup 0]}]]}]
        set hold_text [expr {$hold eq "" ? "-" : [format %.3f [expr {-[lindex $hold 0]}]]}]
        puts $handle "input\t$name\t$clock\t$setup_text\t$hold_text"
    }
}
dict for {name found} $outputs {
    if {![llength $found]} {
        puts $handle "output\t$name\t-\t-\t-"
        continue
    }
    foreach clock $found {
        set late [worst -to [get_ports $name] -path_delay max]
        set early [worst -to [get_ports $name] -path_delay min]
        set late_text [expr {$late eq "" ? "-" : [format %.3f [lindex $late 1]]}]
        set early_text [expr {$early eq "" ? "-" : [format %.3f [lindex $early 1]]}]
        puts $handle "output\t$name\t$clock\t$late_text\t$early_text"
    }
}
foreach name $unclocked {
    set path [worst -from [get_ports $name] -path_delay max]
    set text [expr {$path eq "" ? "-" : [format %.3f [lindex $path 0]]}]
    puts $handle "unclocked\t$name\t$text"
}
close $handle
puts "probe: $side, [dict size $inputs] clocked inputs, [dict size $outputs] outputs, [llength $unclocked] unclocked inputs"
