# Fault case of the region check: the flow's floorplan placed with its fences taken
# away, as the layout of release 1.1 was. Environment: FAULT_IN (floorplan .odb),
# FAULT_OUT (.odb).

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set groups [llength [$block getGroups]]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
if {$groups == 0 || [llength [$block getRegions]] != 0} {
    puts "region_fault: the floorplan held $groups groups, none removed"
    exit 1
}

global_placement -skip_io -density 0.68
write_db $::env(FAULT_OUT)
