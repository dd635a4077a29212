# Units held to their regions of the plan, on a placed or routed layout
# Environment: LAYOUT_DB (.odb), REGION_SHARE (least share of a unit's cells inside
# its region, percent), SIDE_UM (how far from the keep-out lane cells must stand),
# SIDE_CELLS (how many on each side), REGION_TABLE (file for the table, optional),
# REGION_PLAN (the plan, flow/region_plan.tcl unless given).

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout [setting LAYOUT_DB ""]
set least_share [setting REGION_SHARE 95]
set side_um [setting SIDE_UM 10]
set side_cells [setting SIDE_CELLS 20]
set table_file [setting REGION_TABLE ""]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]

if {$layout eq "" || ![file readable $layout]} {
    puts "check_regions: cannot read '$layout'"
    exit 1
}
read_db $layout
source [file join $flow_dir units.tcl]
source [setting REGION_PLAN [file join $flow_dir region_plan.tcl]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name ok figure} {
    upvar #0 failures failures
    puts "CHECK $name [expr {$ok ? "PASS" : "FAIL"}] $figure"
    if {!$ok} {
        incr failures
    }
}

proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# Cells of each unit
# A cell counts by its unit's name from synthesis, at the centre of its outline.
# Cells that layout added are counted by the unit that they serve, in the table only.
set unit [unit_of_cells $block]
set lane_boxes [dict get $::region_plan lane_array]
foreach region [dict keys $::region_plan] {
    set named($region) 0
    set named_in($region) 0
    set added($region) 0
    set added_in($region) 0
    set area($region) 0.0
}
set lane_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_kind $master] ne ""} continue
    set name [$inst getName]
    if {![dict exists $unit $name]} continue
    set cell_unit [dict get $unit $name]
    if {![dict exists $::region_of_unit $cell_unit]} continue
    set region [dict get $::region_of_unit $cell_unit]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set in [inside [dict get $::region_plan $region] $x $y]
    set area($region) [expr {$area($region) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[unit_by_name $name] ne ""} {
        incr named($region)
        incr named_in($region) $in
    } else {
        incr added($region)
        incr added_in($region) $in
    }
    if {$cell_unit eq "lane_array"} {
        lappend lane_points $x $y
    }
}

# Regions of the plan are disjoint
set overlaps {}
set plan_boxes {}
foreach {region boxes} $::region_plan {
    foreach box $boxes {
        lappend plan_boxes [list $region {*}$box]
    }
}
for {set first 0} {$first < [llength $plan_boxes]} {incr first} {
    lassign [lindex $plan_boxes $first] name_a ax1 ay1 ax2 ay2
    for {set second [expr {$first + 1}]} {$second < [llength $plan_boxes]} {incr second} {
        lassign [lindex $plan_boxes $second] name_b bx1 by1 bx2 by2
        if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
            lappend overlaps "$name_a/$name_b"
        }
    }
}
check regions_disjoint [expr {[llength $overlaps] == 0}] \
    "[llength $plan_boxes] boxes, [llength $overlaps] overlapping pairs[expr {[llength $overlaps] ? ": [join [lrange $overlaps 0 4] {, }]" : ""}]"

# Share of each unit inside its region
foreach region [dict keys $::region_plan] {
    if {$named($region) == 0} {
        check region_$region 0 "no cells of the unit"
        continue
    }
    set share [expr {100.0 * $named_in($region) / $named($region)}]
    check region_$region [expr {$share >= $least_share}] \
        [format "%.1f%% of %d cells inside (least %s%%)" $share $named($region) $least_share]
}

# Keep-out inside the lane region, lane cells on its west and east sides
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    check keepout_lanes 0 "no sensor u_sensor"
} else {
    set box [$sensor getBBox]
    set ring 3.0
    set kx1 [expr {[$box xMin] / double($dbu) - $ring}]
    set ky1 [expr {[$box yMin] / double($dbu) - $ring}]
    set kx2 [expr {[$box xMax] / double($dbu) + $ring}]
    set ky2 [expr {[$box yMax] / double($dbu) + $ring}]
    set enclosed 1
    foreach {x y} [list $kx1 $ky1 $kx2 $ky1 $kx1 $ky2 $kx2 $ky2] {
        if {![inside $lane_boxes $x $y]} {
            set enclosed 0
        }
    }
    set west 0
    set east 0
    foreach {x y} $lane_points {
        if {$y < $ky1 || $y > $ky2} continue
        if {$x >= $kx1 - $side_um && $x < $kx1} {
            incr west
        }
        if {$x > $kx2 && $x <= $kx2 + $side_um} {
            incr east
        }
    }
    set ok [expr {$enclosed && $west >= $side_cells && $east >= $side_cells}]
    check keepout_lanes $ok [format "keep-out %s the lane region, %d lane cells within %s um west and %d east (least %d)" \
        [expr {$enclosed ? "inside" : "not inside"}] $west $side_um $east $side_cells]
}

# Table of the regions
# Free area is the region's row area outside fixed cells, as the placer counts it.
set lines [list [format "%-17s %9s %9s %8s %8s %9s %9s" region named inside added inside cell_um2 box_um2]]
foreach region [dict keys $::region_plan] {
    set box_area 0.0
    foreach box [dict get $::region_plan $region] {
        lassign $box x1 y1 x2 y2
        set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    lappend lines [format "%-17s %9d %9d %8d %8d %9.0f %9.0f" $region $named($region) $named_in($region) \
        $added($region) $added_in($region) $area($region) $box_area]
}
foreach line $lines {
    puts $line
}
if {$table_file ne ""} {
    set handle [open $table_file w]
    puts $handle [join $lines \n]
    close $handle
}

puts "check_regions: $failures failed"
exit [expr {$failures > 0}]
