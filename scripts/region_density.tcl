# Cell density and routing congestion in each box of the unit regions on the placed
# layout, and a picture of the congestion map. Environment: REGION_DEF, REGION_OUT,
# REGION_IMAGE (JPEG), FLOW_HOME.

foreach name {REGION_DEF REGION_OUT REGION_IMAGE FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "region_density: $name is not set"
        exit 1
    }
}

# Regions of the plan, in die coordinates
source [file join [file dirname [file normalize [info script]]] .. flow region_plan.tcl]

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
read_def $::env(REGION_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# Boxes of each region, one line a box
set boxes {}
foreach {name region_boxes} $::region_plan {
    set index 0
    foreach box $region_boxes {
        lassign $box x1 y1 x2 y2
        lappend boxes [list "$name [incr index]" $x1 $y1 $x2 $y2]
    }
}

# The keep-out as placed, beside the plan's box
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    puts "region_density: no instance u_sensor"
    exit 1
}
set sensor_box [$sensor getBBox]
lappend boxes [list "sensor keep-out as placed (3 um ring)" \
    [expr {double([$sensor_box xMin]) / $dbu - 3.0}] [expr {double([$sensor_box yMin]) / $dbu - 3.0}] \
    [expr {double([$sensor_box xMax]) / $dbu + 3.0}] [expr {double([$sensor_box yMax]) / $dbu + 3.0}]]

proc overlap_area {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    expr {$dx * $dy}
}

# Cell and macro area by region
# Cells count with the part of their area inside the box; fill and decap do not
# count, taps do.
set instances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box [$inst getBBox]
    lappend instances [list [$master isBlock] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    set cells($name) 0.0
    set macros($name) 0.0
    foreach inst $instances {
        lassign $inst is_macro ix1 iy1 ix2 iy2
        set area [overlap_area $x1 $y1 $x2 $y2 $ix1 $iy1 $ix2 $iy2]
        if {$is_macro} {
            set macros($name) [expr {$macros($name) + $area}]
        } else {
            set cells($name) [expr {$cells($name) + $area}]
        }
    }
}

# Global route
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7
file delete -force $::env(REGION_OUT).congestion.rpt
global_route -congestion_report_file $::env(REGION_OUT).congestion.rpt -allow_congestion -verbose

# Picture and heat map
# Display settings only hold in a running viewer, and the heat map is only filled
# once the viewer has drawn it, so both are done in an offscreen viewer session.
set heat_file $::env(REGION_OUT).heatmap.csv
file delete -force $heat_file
gui::show "
    gui::set_display_controls * visible false
    gui::set_display_controls Instances/Macro visible true
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -resolution 0.1 $::env(REGION_IMAGE)
    gui::dump_heatmap Routing $heat_file
" false
if {![file readable $heat_file]} {
    puts "region_density: the viewer wrote no heat map"
    exit 1
}

# Congestion by region
# The heat map's cells are the global router's gcells, each with its usage in
# percent of capacity; a gcell counts in a region when its centre lies inside.
set handle [open $heat_file]
set heat_lines [split [string trim [read $handle]] \n]
close $handle
set header [split [lindex $heat_lines 0] ,]
set value_column [lsearch -regexp $header {(?i)value|usage|congestion}]
if {[llength $header] < 5 || $value_column < 0} {
    puts "region_density: cannot read the heat map header '[lindex $heat_lines 0]'"
    exit 1
}
set gcells {}
foreach line [lrange $heat_lines 1 end] {
    set fields [split $line ,]
    lassign $fields gx1 gy1 gx2 gy2
    set value [lindex $fields $value_column]
    if {![string is double -strict $gx1] || ![string is double -strict $value]} {
        puts "region_density: cannot read heat map line '$line'"
        exit 1
    }
    lappend gcells [list [expr {($gx1 + $gx2) / 2.0}] [expr {($gy1 + $gy2) / 2.0}] $value]
}
if {![llength $gcells]} {
    puts "region_density: the heat map is empty"
    exit 1
}

# Overflow from the congestion report, by the centre of each gcell edge
# The router writes the report only when some edge overflows.
set overflow_lines {}
set overflow_source "no congestion report written, so no overflow"
if {[file readable $::env(REGION_OUT).congestion.rpt]} {
    set handle [open $::env(REGION_OUT).congestion.rpt]
    set overflow_text [read $handle]
    close $handle
    foreach {all ox1 oy1 ox2 oy2} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $overflow_text] {
        lappend overflow_lines [list [expr {($ox1 + $ox2) / 2.0}] [expr {($oy1 + $oy2) / 2.0}]]
    }
    set overflow_source "[llength $overflow_lines] overflowing gcell edges in the congestion report"
}

set handle [open $::env(REGION_OUT) w]
set heading [format "%-44s %-29s %8s %8s %8s %8s %7s %7s %7s %7s %8s" region "box_um (x1 y1 x2 y2)" box_um2 macro_um2 \
    free_um2 cell_um2 density gcell_mean gcell_max hot_pct overflow]
puts $handle "# Placed layout [file tail $::env(REGION_DEF)], global route M2-M7 with 0.3 adjustment; density is cell\
    area over the box less its macros; gcell figures are routing usage in percent"
puts $handle $heading
foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    set box_area [expr {($x2 - $x1) * ($y2 - $y1)}]
    set free [expr {$box_area - $macros($name)}]
    set density [expr {$free > 1.0 ? [format "%.1f%%" [expr {100.0 * $cells($name) / $free}]] : "-"}]
    set sum 0.0
    set count 0
    set peak 0.0
    set hot 0
    foreach gcell $gcells {
        lassign $gcell gx gy value
        if {$gx < $x1 || $gx >= $x2 || $gy < $y1 || $gy >= $y2} continue
        set sum [expr {$sum + $value}]
        set peak [expr {max($peak, $value)}]
        if {$value >= 90.0} {
            incr hot
        }
        incr count
    }
    set overflow 0
    foreach edge $overflow_lines {
        lassign $edge ox oy
        if {$ox >= $x1 && $ox < $x2 && $oy >= $y1 && $oy < $y2} {
            incr overflow
        }
    }
    set mean [expr {$count ? [format %.1f [expr {$sum / $count}]] : "-"}]
    set hot_share [expr {$count ? [format %.1f [expr {100.0 * $hot / $count}]] : "-"}]
    puts $handle [format "%-44s %-29s %8.0f %8.0f %8.0f %8.0f %7s %7s %7.1f %7s %8d" $name \
        [format "%.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2] $box_area $macros($name) $free $cells($name) $density $mean $peak \
        $hot_share $overflow]
}
puts $handle "# [llength $gcells] gcells read, hot_pct is the share at 90% usage or more; $overflow_source"
close $handle

exit 0
