# Pin sides, read by the pin placer
# Constraints on pins are not kept in the database, so this runs in the placer's own
# session.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc pins_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# West: descriptors
set_io_pin_constraint -pin_names [pins_named {desc_*}] -region left:*

# East: writeback above, pixels below
# The prediction buffer fills the south-east corner up to the east edge, so the
# pixel pins start above it, where the output registers can sit next to them.
set half [expr {$die_height / 2}]
set buffer_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set buffer_top [expr {max($buffer_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set pixels_from [expr {$buffer_top + 2.0}]
set_io_pin_constraint -pin_names [pins_named {wb_*}] -region right:$half-$die_height
set_io_pin_constraint -pin_names [pins_named {pix_*}] -region right:$pixels_from-$half

# North: APB over the west corner
set_io_pin_constraint -pin_names [pins_named {apb_*}] -region top:0-40

# South: clocks, resets and scan
set_io_pin_constraint -pin_names [pins_named {clk pclk sens_clk rst_n presetn sens_rst_n scan_*}] -region bottom:*

# Release 1.0's pin map
# Chip integration placed the block from the abstract of release 1.0, so every
# signal pin goes back to the place that abstract gives it. The placer would
# otherwise order the pins along each edge by the new netlist.
source [file join [file dirname [info script]] pin_map.tcl]
