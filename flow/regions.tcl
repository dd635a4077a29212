# Unit regions: one fence a unit, every cell of the netlist in the fence of its unit
# Sourced at the end of the macro placement, after the scan flops are swapped.

source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] region_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fences
# A fence keeps its group's cells inside and every other cell out, in global and in
# detailed placement.
foreach {region boxes} $::region_plan {
    set fence [odb::dbRegion_create $block $region]
    $fence setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        odb::dbBox_create $fence $x1 $y1 $x2 $y2
    }
    odb::dbGroup_create $fence $region
}

# Members
join_unit_regions $block
foreach {region boxes} $::region_plan {
    set group [$block findGroup $region]
    puts "Regions: $region [llength [$group getInsts]] cells"
}
