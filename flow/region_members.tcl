# Fence members before each placement
# Cells that port buffering, repair and the clock tree add join no group, so the
# placers would move them out of every fence, away from the cells that they serve.
# Sourced before each step that places, this has every such cell join a fence first.

source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] region_plan.tcl]

if {[info commands legalize_in_fences] eq ""} {
    rename detailed_placement legalize_in_fences
    proc detailed_placement {args} {
        set joined [join_unit_regions [ord::get_db_block]]
        puts "Regions: $joined added cells joined a fence"
        legalize_in_fences {*}$args
    }
}
if {[info commands place_in_fences] eq ""} {
    rename global_placement place_in_fences
    proc global_placement {args} {
        set joined [join_unit_regions [ord::get_db_block]]
        puts "Regions: $joined added cells joined a fence"
        place_in_fences {*}$args
    }
}
