# Fences lifted once the cells are placed
# Timing repair takes back every buffer that it tries inside a fence, and the tree
# builder keeps its buffers out of every fence, which left the clock with 354 ps of
# skew and 641 ps of slew at a register (runs record regions-1). The units stay where
# placement put them: from the repair after placement on, legalization moves a cell
# by a few um at most, and new cells go where they serve.

set block [ord::get_db_block]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
puts "Regions: fences lifted"
