# Checks of the finished layout that sign-off does not make. Environment:
# LAYOUT_DB (.odb, or .def with FLOW_HOME set for the LEFs), LAYOUT_PDN (the grid
# script), FROZEN_DIE and FROZEN_CORE (boxes in um), SLVT_LIMIT in percent,
# PLACEMENT_ONLY=1 before routing.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout [setting LAYOUT_DB ""]
set pdn_script [setting LAYOUT_PDN [file dirname [file normalize [info script]]]/../flow/pdn.tcl]
set frozen_die [setting FROZEN_DIE "0 0 252.72 168.48"]
set frozen_core [setting FROZEN_CORE "2.16 2.16 250.56 166.32"]
set slvt_limit [setting SLVT_LIMIT 25]
set placement_only [setting PLACEMENT_ONLY 0]
set sensor_name [setting SENSOR_INST u_sensor]
set keepout_um 3.0

foreach file [list $layout $pdn_script] {
    if {$file eq "" || ![file readable $file]} {
        puts "check_layout: cannot read '$file'"
        exit 1
    }
}

# Layout
if {[file extension $layout] eq ".def"} {
    set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro {fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32} {
        read_lef $platform/lef/$macro.lef
    }
    read_lef [file dirname [file normalize [info script]]]/../views/volt_temp_sensor.lef
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures 0

proc check {name ok figure} {
    upvar #0 failures failures
    puts "CHECK $name [expr {$ok ? "PASS" : "FAIL"}] $figure"
    if {!$ok} {
        incr failures
    }
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc first_few {items} {
    if {![llength $items]} {
        return none
    }
    return [join [lrange $items 0 4] ", "]
}

proc um2 {value} {
    upvar #0 dbu dbu
    expr {$value / $dbu / $dbu}
}

# Cell census
# Fill and decap cells are CORE SPACER and taps are CORE WELLTAP. Neither counts as
# a standard cell for the Vt share, and only the spacers stay out of utilization.
set cells 0
set cell_area 0.0
set slvt_cells 0
set slvt_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master isFiller]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $size}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $size}]
    }
}

# SLVT share
if {$cells == 0} {
    check slvt 0 "no standard cells in the layout, nothing to judge"
} else {
    set share [expr {100.0 * $slvt_cells / $cells}]
    check slvt [expr {$share <= $slvt_limit}] [format "%d of %d standard cells are SLVT (%.1f%%, %.1f%% of their area), limit %s%%" \
        $slvt_cells $cells $share [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit]
}

# Outline and utilization
# The outline was frozen with the RTL and chip integration places the block from
# it, so the die and the core must equal the frozen boxes. Utilization on that
# outline is reported, not bounded.
proc box_um {box} {
    upvar #0 dbu dbu
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [format %.3f [expr {double($value) / $dbu}]]
    }
    return $corners
}

proc same_box {box frozen} {
    upvar #0 dbu dbu
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] limit $frozen {
        if {$limit eq "" || abs($value - round($limit * $dbu)) > 1} {
            return 0
        }
    }
    return 1
}

set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
check outline [expr {$cells > 0 && [same_box $die $frozen_die] && [same_box $core $frozen_core]}] \
    [format "die {%s} core {%s} um, frozen die {%s} core {%s}; utilization %.2f%% of the %.0f um2 core (cells %.0f, taps %.0f, macros %.0f um2)" \
        [box_um $die] [box_um $core] $frozen_die $frozen_core \
        $utilization [um2 $core_area] [um2 $cell_area] [um2 $tap_area] [um2 $macro_area]]

# Sensor keep-out
set sensor [$block findInst $sensor_name]
if {$sensor eq "NULL"} {
    check keepout 0 "no instance $sensor_name"
} else {
    set box [$sensor getBBox]
    set ring [expr {round($keepout_um * $dbu)}]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]

    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlaps [$inst getBBox] $keep]} {
            lappend intruders "[$inst getName] ([[$inst getMaster] getName])"
        }
    }

    # Rails
    # Every supply shape on M1 or M2 is judged, whatever its shape type, and the ring
    # counts as well as the box, because no cell rail may enter the ring.
    set in_box {}
    set in_ring {}
    set supply_shapes 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {M1 M2}} continue
                incr supply_shapes
                set where [format "%s %s at %.3f %.3f" [$net getName] $layer \
                    [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
                if {[overlaps $shape $box]} {
                    lappend in_box $where
                } elseif {[overlaps $shape $keep]} {
                    lappend in_ring $where
                }
            }
        }
    }
    set ok [expr {![llength $intruders] && ![llength $in_box] && ![llength $in_ring] && $supply_shapes > 0}]
    check keepout $ok [format "%d cells in %s's box grown by %.1f um (%s), %d M1/M2 supply shapes in its box and %d in the ring (%s), %d such shapes read" \
        [llength $intruders] $sensor_name $keepout_um [first_few $intruders] [llength $in_box] [llength $in_ring] \
        [first_few [concat $in_box $in_ring]] $supply_shapes]
}

# Signal wires
# Each routed shape is kept as layer, box and kind (wire or via), so that the
# M7 and layer checks below read the wires once. Only the router's database
# offers a shape iterator in Tcl; where it is missing, as in OpenROAD, the
# wires cannot be read and both wire checks fail.
set wire_shapes {}
set routed_nets 0
set wires_readable [llength [info commands odb::dbWireShapeItr]]
if {$wires_readable} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    if {!$wires_readable} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            # A via on M7 is judged by its M7 metal, not its whole box
            if {![info exists via_m7([$via getName])]} {
                set via_m7([$via getName]) {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "M7"} {
                        set via_m7([$via getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            lassign [$shape getViaXY] x y
            if {[llength $via_m7([$via getName])]} {
                lassign $via_m7([$via getName]) x1 y1 x2 y2
                lappend wire_shapes [list $net via $layers [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            } else {
                lappend wire_shapes [list $net via $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        } else {
            lappend wire_shapes [list $net wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
set unread [expr {$routed_nets && !$wires_readable}]

# Reserved M7 tracks
# Every third M7 track from the first one of the track grid, as the floorplan
# reserves them. A shape is on the track when it covers any part of the one wire
# width centred on it.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set track_grid [$block findTrackGrid $m7]
set reserved {}
if {$track_grid ne "NULL"} {
    set track_x [$track_grid getGridX]
    for {set index 0} {$index < [llength $track_x]} {incr index 3} {
        lappend reserved [lindex $track_x $index]
    }
}
set pitch [expr {[llength $reserved] > 1 ? [lindex $reserved 1] - [lindex $reserved 0] : 0}]
set m7_shapes 0
set on_track {}
foreach item $wire_shapes {
    lassign $item net kind layers x1 y1 x2 y2
    if {"M7" ni $layers} continue
    incr m7_shapes
    if {$pitch <= 0} continue
    # Nearest reserved tracks on either side of the shape's left edge
    set first [expr {max(0, int(floor(double($x1 - $half_width - [lindex $reserved 0]) / $pitch)))}]
    for {set index $first} {$index < [llength $reserved]} {incr index} {
        set x [lindex $reserved $index]
        if {$x - $half_width >= $x2} break
        if {$x + $half_width > $x1} {
            lappend on_track [format "%s (%s at x %.3f)" [$net getName] $kind [expr {double($x) / $dbu}]]
            break
        }
    }
}
if {![llength $reserved]} {
    check m7_reserved 0 "no M7 track grid, so no reserved tracks to judge against"
} elseif {$unread} {
    check m7_reserved 0 "$routed_nets routed nets, but this tool offers no way to read their shapes"
} elseif {$routed_nets == 0} {
    if {$placement_only} {
        check m7_reserved 1 "no signal routing yet, placement only: [llength $reserved] reserved tracks, nothing routed to judge"
    } else {
        check m7_reserved 0 "no signal net has routing, nothing to judge"
    }
} else {
    check m7_reserved [expr {![llength $on_track]}] [format "%d signal shapes on reserved M7 tracks (%s), of %d M7 shapes on %d routed nets; %d tracks reserved, every %.3f um" \
        [llength $on_track] [first_few $on_track] $m7_shapes $routed_nets [llength $reserved] [expr {double($pitch) / $dbu}]]
}

# Layers
# Signals: M2 to M7, and M1 only where a wire touches one of its own net's pins.
# Supply: the layers that the grid script draws stripes on.
set handle [open $pdn_script]
set supply_layers {}
foreach line [split [regsub -all {\\\n} [read $handle] " "] \n] {
    if {[regexp {^\s*add_pdn_stripe\s.*-layer\s+(\S+)} $line -> layer]} {
        lappend supply_layers $layer
    }
}
close $handle
set supply_layers [lsort -unique $supply_layers]

set signal_bad {}
set signal_m1 0
foreach item $wire_shapes {
    lassign $item net kind layers x1 y1 x2 y2
    if {$kind eq "via"} {
        set top [lindex $layers 1]
        if {$top ni {M1 M2 M3 M4 M5 M6 M7}} {
            lappend signal_bad "[$net getName] (via to $top)"
        }
        continue
    }
    set layer $layers
    if {$layer in {M2 M3 M4 M5 M6 M7}} continue
    if {$layer eq "M1"} {
        set box [odb::Rect]
        $box init $x1 $y1 $x2 $y2
        set at_pin 0
        foreach iterm [$net getITerms] {
            if {[overlaps $box [$iterm getBBox]]} {
                set at_pin 1
                break
            }
        }
        if {$at_pin} {
            incr signal_m1
            continue
        }
    }
    lappend signal_bad [format "%s (%s at %.3f %.3f)" [$net getName] $layer [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# The grid's via stacks from M2 to M5 leave small DRCFILL patches on M3 and M4,
# so such patches up to 1 um on a side are counted apart and not judged.
set supply_bad {}
set supply_count 0
set stack_patches 0
set patch_limit [expr {round(1.0 * $dbu)}]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $supply_layers && [$shape getWireShapeType] eq "DRCFILL"
                    && [$shape getDX] <= $patch_limit && [$shape getDY] <= $patch_limit} {
                incr stack_patches
                continue
            }
            incr supply_count
            if {$layer ni $supply_layers} {
                lappend supply_bad [format "%s (%s at %.3f %.3f)" [$net getName] $layer \
                    [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
            }
        }
    }
}
set ok [expr {![llength $signal_bad] && ![llength $supply_bad] && [llength $supply_layers] && $supply_count}]
if {$unread} {
    set ok 0
    set judged "$routed_nets routed nets unread, this tool offers no way to read their shapes"
} elseif {$routed_nets == 0 && !$placement_only} {
    set ok 0
    set judged "no signal routing to judge"
} elseif {$routed_nets == 0} {
    set judged "no signal routing yet, placement only"
} else {
    set judged "$routed_nets routed nets"
}
check layers $ok [format "%d signal shapes off M2-M7 and away from pins (%s), %d M1 shapes at pins, %s; %d supply wires off %s (%s) of %d read, %d via-stack patches left out" \
    [llength $signal_bad] [first_few $signal_bad] $signal_m1 $judged [llength $supply_bad] [join $supply_layers /] \
    [first_few $supply_bad] $supply_count $stack_patches]

if {$failures} {
    puts "check_layout: $failures checks failed on $layout"
    exit 1
}
puts "check_layout: every check passed on $layout"
exit 0
