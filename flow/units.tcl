# Unit of every placed cell, for the region checks, the region report and the picture
# Sourced by scripts that have a database loaded. unit_of_cells returns a dict from
# instance name to unit.

# Units by instance prefix
# Synthesis names every cell after its module's path, so the first level of the
# name gives the unit. Small modules of the APB and sensor domains go with their
# unit, and the rest of the top's own modules with the sequencer, which drives them.
set ::unit_prefixes {
    u_sequencer sequencer
    u_edge_prep edge_prep
    u_lane_array lane_array
    u_filter_intra filter_intra
    u_output_writer output_writer
    u_neighbor_stores neighbor_stores
    gen_edge_store edge_store
    u_apb_regs apb
    u_control_crossing apb
    u_status_crossing apb
    u_apb_reset_sync apb
    u_sensor_ctrl sensor_interface
    u_sensor_code_crossing sensor_interface
    u_sensor_control_crossing sensor_interface
    u_sensor_reset_sync sensor_interface
    u_alarm_sync sensor_interface
    u_sensor sensor_interface
    u_core_reset_sync sequencer
    u_prep_clock_gate edge_prep
    u_lane_clock_gate lane_array
    u_filter_clock_gate filter_intra
}

set ::units {sequencer edge_prep lane_array filter_intra output_writer neighbor_stores edge_store apb sensor_interface}

proc unit_by_name {name} {
    set head [lindex [split [string map {\\ ""} $name] {.[}] 0]
    if {[dict exists $::unit_prefixes $head]} {
        return [dict get $::unit_prefixes $head]
    }
    return ""
}

# Physical cells have no unit
proc physical_kind {master} {
    set type [$master getType]
    if {[string match *SPACER* $type] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        return fill
    }
    if {[string match *WELLTAP* $type] || [string match TAPCELL* [$master getName]]} {
        return tap
    }
    return ""
}

# Cells without a unit's name: the top's own gates, and the buffers that layout adds
# for ports, clocks, repair and hold. A clock buffer is in the clock tree. Any other
# such cell takes the unit that drives its inputs, through other such cells, and one
# that only a port drives takes the unit that its outputs feed.
proc unit_of_cells {block} {
    set unit [dict create]
    set open {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[physical_kind $master] ne ""} continue
        set name [$inst getName]
        set found [unit_by_name $name]
        if {$found eq "" && ![$master isBlock]} {
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                    set found clock_tree
                    break
                }
            }
        }
        if {$found eq ""} {
            lappend open $inst
        } else {
            dict set unit $name $found
        }
    }

    foreach direction {driver reader} {
        set progress 1
        while {$progress && [llength $open]} {
            set progress 0
            set still {}
            foreach inst $open {
                set found ""
                foreach term [$inst getITerms] {
                    set net [$term getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    if {$direction eq "driver" && ![$term isInputSignal]} continue
                    if {$direction eq "reader" && ![$term isOutputSignal]} continue
                    foreach other [$net getITerms] {
                        set other_inst [$other getInst]
                        if {$other_inst eq $inst} continue
                        if {$direction eq "driver" && ![$other isOutputSignal]} continue
                        if {$direction eq "reader" && ![$other isInputSignal]} continue
                        set other_name [$other_inst getName]
                        if {[dict exists $unit $other_name] && [dict get $unit $other_name] ne "clock_tree"} {
                            set found [dict get $unit $other_name]
                            break
                        }
                    }
                    if {$found ne ""} break
                }
                if {$found eq ""} {
                    lappend still $inst
                } else {
                    dict set unit [$inst getName] $found
                    set progress 1
                }
            }
            set open $still
        }
    }
    foreach inst $open {
        dict set unit [$inst getName] top
    }
    return $unit
}

# Region of each cell
# Every standard cell joins a fence. A cell of a unit joins its unit's fence. Of the
# cells that synthesis left at the top or that layout adds, a port buffer joins the
# fence at its pin, a placed cell the fence that it stands in, or the nearest one,
# so that repair and the tree builder keep their places, and an unplaced one the
# fence of the unit that it serves.
proc region_at {block x y} {
    set best ""
    set best_distance 1e30
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
            set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
            set distance [expr {$dx + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [$region getName]
            }
        }
    }
    return $best
}

proc port_pin_of {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return {}
}

proc join_unit_regions {block} {
    set unit ""
    set joined 0
    if {[llength [$block getRegions]] == 0} {
        return 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_kind $master] ne "" || [$inst getGroup] ne "NULL"} continue
        set name [$inst getName]
        set cell_unit [unit_by_name $name]
        set pin [port_pin_of $inst]
        if {$cell_unit ne ""} {
            set region [dict get $::region_of_unit $cell_unit]
        } elseif {[llength $pin]} {
            set region [region_at $block {*}$pin]
        } elseif {[$inst isPlaced]} {
            lassign [$inst getLocation] x y
            set region [region_at $block $x $y]
        } else {
            if {$unit eq ""} {
                set unit [unit_of_cells $block]
            }
            set cell_unit [dict get $unit $name]
            if {[dict exists $::region_of_unit $cell_unit]} {
                set region [dict get $::region_of_unit $cell_unit]
            } else {
                set region [region_at $block 0 0]
            }
        }
        [$block findGroup $region] addInst $inst
        incr joined
    }
    return $joined
}
