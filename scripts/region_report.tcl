# Cell area and spread of each unit on the placed layout, then a global route
# for the overflow and the congestion over the line buffer and the sensor
# Run in the layout tool on the placed database: REGION_DB, REGION_OUT

read_db $::env(REGION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units of every cell
# Synthesis names each cell after its unit, and the cells that layout added take
# the unit that they serve (flow/units.tcl).
source [file join [file dirname [file normalize [info script]]] .. flow units.tcl]
set unit_of [unit_of_cells $block]
set units [concat $::units clock_tree top]
foreach unit $units {
    set area($unit) 0.0
    set count($unit) 0
    set box($unit) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![dict exists $unit_of $name]} continue
    set unit [dict get $unit_of $name]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area($unit) [expr {$area($unit) + $cell_area}]
    incr count($unit)
    lassign [$inst getLocation] x y
    lappend box($unit) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set out [open $::env(REGION_OUT) w]
puts $out "unit cells cell_area_um2 x_low_um y_low_um x_high_um y_high_um box_density_pct"
foreach unit $units {
    if {$count($unit) == 0} {
        puts $out "$unit 0 0 - - - - -"
        continue
    }
    # The box holds the middle 90% of the unit's cells in each direction
    set xs [lsort -real [lmap {x y} $box($unit) {set x}]]
    set ys [lsort -real [lmap {x y} $box($unit) {set y}]]
    set n [llength $xs]
    set low [expr {int(0.05 * $n)}]
    set high [expr {int(0.95 * $n)}]
    set x1 [lindex $xs $low]
    set x2 [lindex $xs $high]
    set y1 [lindex $ys $low]
    set y2 [lindex $ys $high]
    set box_area [expr {max(1.0, ($x2 - $x1) * ($y2 - $y1))}]
    puts $out [format "%s %d %.0f %.1f %.1f %.1f %.1f %.0f" $unit $count($unit) $area($unit) $x1 $y1 $x2 $y2 \
        [expr {100.0 * $area($unit) / $box_area}]]
}
close $out

# Global route and congestion
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal M2-M7
global_route -congestion_report_file $::env(REGION_OUT).congestion.rpt -allow_congestion
