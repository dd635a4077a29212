# Checks of the placed floorplan: openroad -exit scripts/check_floorplan.tcl
# with CHECK_DEF (the placed DEF) and CHECK_CONFIG (the layout settings) in the environment.

foreach name {CHECK_DEF CHECK_CONFIG FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_floorplan: $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
    if {![file readable $file]} {
        puts "check_floorplan: cannot read $file"
        exit 1
    }
}

# Settings
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle
foreach key {MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        puts "check_floorplan: $::env(CHECK_CONFIG) sets no $key"
        exit 1
    }
}

# Layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_lef [file dirname [file normalize [info script]]]/../views/volt_temp_sensor.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {name ok text} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

proc um {value} {
    upvar #0 dbu dbu
    format %.3f [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc area {box} {
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

# Outline and utilization
# The outline was frozen with the RTL and chip integration places the block from
# it, so the die and the core must equal the frozen boxes (FROZEN_DIE and
# FROZEN_CORE in um override them). Utilization on that outline is reported, not
# bounded: the cells that the design adds after the freeze raise it, and placement
# and routing judge whether they fit.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $size}]
    }
}
proc frozen_box {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc same_box {box frozen} {
    upvar #0 dbu dbu
    if {[llength $frozen] != 4} {
        return 0
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] limit $frozen {
        if {abs($value - round($limit * $dbu)) > 1} {
            return 0
        }
    }
    return 1
}
proc box_um {box} {
    upvar #0 dbu dbu
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend corners [format %.3f [expr {double($value) / $dbu}]]
    }
    return $corners
}
set frozen_die [frozen_box FROZEN_DIE "0 0 252.72 168.48"]
set frozen_core [frozen_box FROZEN_CORE "2.16 2.16 250.56 166.32"]
set utilization [expr {($cell_area + $macro_area) / [area $core]}]
report outline [expr {$cell_area > 0 && [same_box $die $frozen_die] && [same_box $core $frozen_core]}] \
    [format "die {%s} core {%s} um, frozen die {%s} core {%s}; utilization %.1f%% of the core (cells %.0f um2, macros %.0f um2)" \
        [box_um $die] [box_um $core] $frozen_die $frozen_core \
        [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# Macros
set bad {}
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getOrient] ni {R0 MY} || !$inside} {
        lappend bad "[$inst getName] ([$inst getOrient] at [um [$box xMin]] [um [$box yMin]])"
    }
}
report macros [expr {$count == 35 && ![llength $bad]}] \
    "$count blocks, expected 35; not R0 or MY, or outside the core: [expr {[llength $bad] ? [lrange $bad 0 4] : {none}}]"

# Sensor keep-out
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    report keep-out 0 "no instance u_sensor"
} else {
    set box [$sensor getBBox]
    set ring [expr {round(3.0 * $dbu)}]
    set keep [odb::Rect]
    $keep init [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]

    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
    set off_x [expr {abs($centre_x - 0.55 * [$core dx]) / $dbu}]
    set off_y [expr {abs($centre_y - 0.45 * [$core dy]) / $dbu}]
    report sensor-place [expr {$off_x <= 0.054 && $off_y <= 2.16}] \
        [format "centre %.3f um and %.3f um off 55%% and 45%% of the core (grid 0.054 by 2.16)" $off_x $off_y]

    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $sensor || [[$inst getMaster] isBlock]} continue
        if {[overlaps [$inst getBBox] $keep]} {
            lappend intruders [$inst getName]
        }
    }
    report keep-out-cells [expr {![llength $intruders]}] "[llength $intruders] cells in the 3 um ring: [lrange $intruders 0 4]"

    set rows {}
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep]} {
            lappend rows [$row getName]
        }
    }
    report keep-out-rows [expr {![llength $rows]}] "[llength $rows] rows enter the ring: [lrange $rows 0 4]"

    set covered 0
    foreach blockage [$block getBlockages] {
        set area_box [$blockage getBBox]
        if {[$area_box xMin] <= [$keep xMin] && [$area_box yMin] <= [$keep yMin] && [$area_box xMax] >= [$keep xMax] && [$area_box yMax] >= [$keep yMax]} {
            set covered 1
        }
    }
    report keep-out-placement $covered "a placement blockage covers the ring"

    # Open area of the ring on each layer, from the union of its obstructions
    set ring_area [expr {([area $keep] - [area $box]) / $dbu / $dbu}]
    foreach layer_name {M1 M2 M3 M4} {
        set shapes {}
        set xs [list [$keep xMin] [$keep xMax] [$box xMin] [$box xMax]]
        set ys [list [$keep yMin] [$keep yMax] [$box yMin] [$box yMax]]
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] ne $layer_name} continue
            if {![overlaps $shape $keep]} continue
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lappend xs [$shape xMin] [$shape xMax]
            lappend ys [$shape yMin] [$shape yMax]
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        set open 0.0
        foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
            if {$x1 < [$keep xMin] || $x2 > [$keep xMax]} continue
            foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
                if {$y1 < [$keep yMin] || $y2 > [$keep yMax]} continue
                if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} continue
                set closed 0
                foreach shape $shapes {
                    lassign $shape sx1 sy1 sx2 sy2
                    if {$sx1 <= $x1 && $sx2 >= $x2 && $sy1 <= $y1 && $sy2 >= $y2} {
                        set closed 1
                        break
                    }
                }
                if {!$closed} {
                    set open [expr {$open + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
                }
            }
        }
        report keep-out-$layer_name [expr {$open == 0.0}] \
            [format "%.3f um2 of the %.1f um2 ring open to routing" $open $ring_area]
    }
}

# Pins by side
set die_height [$die dy]
set sides {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    set side none
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[string match desc_* $name]} {
        set ok [expr {$side eq "west"}]
    } elseif {[string match wb_* $name]} {
        set ok [expr {$side eq "east" && $centre_y >= $die_height / 2.0}]
    } elseif {[string match pix_* $name]} {
        set ok [expr {$side eq "east" && $centre_y <= $die_height / 2.0}]
    } elseif {[string match apb_* $name]} {
        set ok [expr {$side eq "north" && $centre_x <= 40.0 * $dbu}]
    } elseif {$name in {clk pclk sens_clk rst_n presetn sens_rst_n} || [string match scan_* $name]} {
        set ok [expr {$side eq "south"}]
    } else {
        set ok 0
    }
    if {!$ok} {
        dict lappend sides misplaced "$name ($side)"
    }
    foreach layer $layers {
        dict set sides layer $layer 1
    }
}
set misplaced [expr {[dict exists $sides misplaced] ? [dict get $sides misplaced] : {}}]
report pins [expr {![llength $misplaced]}] "$signal_pins signal pins, [llength $misplaced] off their side: [lrange $misplaced 0 4]"

# Signal layers
set allowed {M1 M2 M3 M4 M5 M6 M7}
set used [dict keys [dict get $sides layer]]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia]} {
            lappend used [[$shape getTechLayer] getName]
        }
    }
}
set above {}
foreach layer [lsort -unique $used] {
    if {$layer ni $allowed} {
        lappend above $layer
    }
}
report signal-layers [expr {![llength $above] && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
    "pins and signal wires on [lsort -unique $used], above M7: [expr {[llength $above] ? $above : {none}}]; MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER]"

# Reserved M7 tracks and the M7 straps
set m7 [$tech findLayer M7]
set track_x [[$block findTrackGrid $m7] getGridX]
set reserved {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] ne $m7} continue
    if {[$shape yMin] > [$die yMin] || [$shape yMax] < [$die yMax]} continue
    dict set reserved [expr {([$shape xMin] + [$shape xMax]) / 2}] 1
}
set missing 0
for {set index 0} {$index < [llength $track_x]} {incr index 3} {
    if {![dict exists $reserved [lindex $track_x $index]]} {
        incr missing
    }
}
set clashes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
            for {set index 0} {$index < [llength $track_x]} {incr index 3} {
                set x [lindex $track_x $index]
                if {$x > [$shape xMin] - [$m7 getWidth] && $x < [$shape xMax] + [$m7 getWidth]} {
                    incr clashes
                }
            }
        }
    }
}
report reserved-m7 [expr {$missing == 0 && $clashes == 0}] \
    "[dict size $reserved] reserved tracks, $missing of every third track without a blockage, $clashes M7 straps on or beside one"

# Scan chains
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind eq "none"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set next [$inst findITerm CLK]
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        if {[$next getNet] eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# The scan register or scan_out port that a net reaches, through buffers and
# inverters that the placement repair may have put in (it also takes the clock
# inverters for data)
proc scan_successor {net scan_out} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [$net getBTerms] $scan_out] >= 0} {
                return [list out {}]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return [list none {}]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set problems {}
for {set chain 0} {$chain < 20} {incr chain} {
    set expected [expr {$chain < 18 ? "clk" : ($chain == 18 ? "pclk" : "sens_clk")}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        lappend problems "chain $chain: no ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    while {1} {
        lassign [scan_successor $net $scan_out] kind next
        if {$kind eq "out"} break
        if {$kind ne "flop" || $length > $scan_flops} {
            lappend problems "chain $chain: broken after $length registers"
            break
        }
        incr length
        dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain: [$next getName] drives nothing"
            break
        }
    }
    incr chained $length
    if {[dict keys $domains] ne [list $expected]} {
        lappend problems "chain $chain: domains [dict keys $domains], expected $expected"
    }
}
report scan-chains [expr {![llength $problems] && $chained == $scan_flops && $scan_flops > 0}] \
    "20 chains hold $chained of $scan_flops scan registers; [expr {[llength $problems] ? [lrange $problems 0 4] : {every chain whole, one domain each}}]"

if {$failures} {
    puts "check_floorplan: $failures checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: every check passed on $::env(CHECK_DEF)"
exit 0
