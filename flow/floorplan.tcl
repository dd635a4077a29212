# Macro placement, sensor keep-out and reserved M7 tracks

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Placement grid
# Macro origins sit on the site grid in x (0.054 um). In y they sit on 2.16 um,
# which is both a multiple of the row height and of the M4 pitch, so the macros'
# M4 pins stay on the M4 tracks.
set grid_y 2.16

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

proc place_at {inst x y orient} {
    upvar #0 floorplan_origin origin
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set x_dbu [expr {round(([lindex $origin 0] + [snap $x 0.054]) * $dbu)}]
    set y_dbu [expr {round(([lindex $origin 1] + [snap $y 2.16]) * $dbu)}]
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
}

# A row of MY/R0 pairs. The fakeram pins are on the left edge, so the MY macro
# turns its pins east and the R0 macro west, and each pair shares one channel.
# Widths and channels are counted in whole sites, so that pairs cannot overlap
# after snapping. Neighbouring pairs stand 10 sites apart, because the macros'
# obstructions run to their edges and abutted backs break the metal spacing.
proc place_pairs {insts x_first x_last y} {
    set master [[lindex $insts 0] getMaster]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set site 0.054
    set gap 10
    set width [expr {int(ceil(double([$master getWidth]) / $dbu / $site - 1e-6))}]
    set first [expr {int(ceil($x_first / $site - 1e-6))}]
    set last [expr {int(floor($x_last / $site + 1e-6))}]
    set pairs [expr {[llength $insts] / 2}]
    set channel [expr {($last - $first - 2 * $pairs * $width - ($pairs - 1) * $gap) / $pairs}]
    if {$channel < 0} {
        error "[$master getName]: $pairs pairs do not fit between x $x_first and $x_last"
    }
    set step [expr {2 * $width + $channel + $gap}]
    set start [expr {$last - $pairs * $step + $gap}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set x [expr {$start + $pair * $step}]
        place_at [lindex $insts [expr {2 * $pair}]] [expr {$x * $site}] $y MY
        place_at [lindex $insts [expr {2 * $pair + 1}]] [expr {($x + $width + $channel) * $site}] $y R0
    }
    return [expr {$channel * $site}]
}

proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

set ::floorplan_origin [list $core_x $core_y]

# Region scale
# Positions below are the plan's, for its 210.6 x 140.4 um core, and follow the
# core when the trial outline differs from it.
set scale_x [expr {$core_width / 210.6}]
set scale_y [expr {$core_height / 140.4}]
set line_buffer [instances_of fakeram7_128x64]
set left_store [instances_of fakeram_32x46]
set edge_store [instances_of fakeregfile_32x46]
set pred_buffer [instances_of fakeram7_256x32]
foreach {name list count} [list line_buffer $line_buffer 12 left_store $left_store 4 \
        edge_store $edge_store 8 pred_buffer $pred_buffer 10] {
    if {[llength $list] != $count} {
        error "$name: found [llength $list] macros, expected $count"
    }
}

# Line buffer, north-east
# Two rows of three pairs, flush with the north and east core edges. Stacked
# rows keep at least 0.5 um between them, for the same reason as the pairs.
set row_gap 0.5
set height [macro_height [lindex $line_buffer 0]]
set top_row [snap_down [expr {$core_height - $height}] $grid_y]
set bottom_row [snap_down [expr {$top_row - $height - $row_gap}] $grid_y]
place_pairs [lrange $line_buffer 0 5] [expr {94 * $scale_x}] $core_width $top_row
place_pairs [lrange $line_buffer 6 11] [expr {94 * $scale_x}] $core_width $bottom_row

# Left store, east edge
# Two stacked pairs under the line buffer, flush with the east edge.
set height [macro_height [lindex $left_store 0]]
set upper [snap_down [expr {$bottom_row - $height - $row_gap}] $grid_y]
set lower [snap_down [expr {$upper - $height - $row_gap}] $grid_y]
place_pairs [lrange $left_store 0 1] [expr {$core_width - 15}] $core_width $upper
place_pairs [lrange $left_store 2 3] [expr {$core_width - 15}] $core_width $lower

# Edge store, middle
place_pairs $edge_store [expr {55 * $scale_x}] [expr {120 * $scale_x}] [snap [expr {78 * $scale_y}] $grid_y]

# Prediction buffer, south-east
place_pairs $pred_buffer [expr {$core_width - 104 * $scale_x}] $core_width 0

# Sensor
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "volt_temp_sensor"} {
    error "no instance u_sensor of volt_temp_sensor"
}
set sensor_width [expr {double([[$sensor getMaster] getWidth]) / $dbu}]
set sensor_height [macro_height $sensor]
set sensor_x [expr {0.55 * $core_width - $sensor_width / 2}]
set sensor_y [expr {0.45 * $core_height - $sensor_height / 2}]
place_at $sensor $sensor_x $sensor_y R0

# Sensor keep-out
# A 3 um ring closed to cells and to M1-M4 routing, up to the sensor's edges. The
# sensor's pins lie on M4 at its west edge, and the router reaches them from M5.
set box [$sensor getBBox]
set ring [expr {round(3.0 * $dbu)}]
set keep_x1 [expr {[$box xMin] - $ring}]
set keep_y1 [expr {[$box yMin] - $ring}]
set keep_x2 [expr {[$box xMax] + $ring}]
set keep_y2 [expr {[$box yMax] + $ring}]
set blockage [odb::dbBlockage_create $block $keep_x1 $keep_y1 $keep_x2 $keep_y2]
foreach layer_name {M1 M2 M3 M4} {
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer $keep_x1 $keep_y1 [$box xMin] $keep_y2
    odb::dbObstruction_create $block $layer [$box xMax] $keep_y1 $keep_x2 $keep_y2
    odb::dbObstruction_create $block $layer [$box xMin] $keep_y1 [$box xMax] [$box yMin]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] $keep_y2
}

# No rows in the keep-out
# Rows that cross it are split, so that neither cells nor rails enter the ring.
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keep_y1 || [$row_box yMin] >= $keep_y2} continue
    if {[$row_box xMax] <= $keep_x1 || [$row_box xMin] >= $keep_x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$row_box xMin]
    set row_y [$row_box yMin]
    set row_end [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($keep_x1 - $row_x) / $site_width}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_x + (($keep_x2 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_end - $right_start) / $site_width}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
    }
}

# Reserved M7 tracks
# Every third M7 track over the whole block is left to the chip's buses, as a
# blockage the width of one wire.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set wire [$m7 getWidth]
set track_grid [$block findTrackGrid $m7]
set track_x [$track_grid getGridX]
set reserved 0
for {set index 0} {$index < [llength $track_x]} {incr index 3} {
    set x [lindex $track_x $index]
    odb::dbObstruction_create $block $m7 [expr {$x - $wire / 2}] [$die yMin] [expr {$x + $wire / 2}] [$die yMax]
    incr reserved
}
puts "Floorplan: [llength [concat $line_buffer $left_store $edge_store $pred_buffer]] macros and u_sensor placed, $reserved M7 tracks reserved"

# Unit regions
source [file join [file dirname [info script]] regions.tcl]
