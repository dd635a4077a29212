# Unit and outline of every placed cell, and the plan's regions, for the picture
# Environment: LAYOUT_DB (.odb), UNIT_MAP (output file)

read_db $::env(LAYOUT_DB)
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir units.tcl]
source [file join $flow_dir region_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit [unit_of_cells $block]
set handle [open $::env(UNIT_MAP) w]
foreach {region boxes} $::region_plan {
    foreach box $boxes {
        puts $handle "region $region $box"
    }
}
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unit $name] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $handle [format "cell %s %.3f %.3f %.3f %.3f" [dict get $unit $name] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    incr cells
}
close $handle
puts "unit_map: $cells cells"
if {$cells == 0} {
    exit 1
}
