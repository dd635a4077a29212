# Bad copies of a layout for the fault cases of check_layout.tcl. Environment:
# FAULT_IN and FAULT_OUT (databases), FAULT (slvt, shrink, keepout, rail, m7 or m8).

foreach name {FAULT_IN FAULT_OUT FAULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "layout_fault: $name is not set"
        exit 1
    }
}
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
    puts "layout_fault: no instance u_sensor"
    exit 1
}
set sensor_box [$sensor getBBox]

# A signal net with pins on cells, its routing replaced by one straight wire
proc lay_wire {layer_name x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
        $encoder end
        return [$net getName]
    }
    error "no signal net to route"
}

switch $::env(FAULT) {
    slvt {
        # Every cell that has an SLVT twin takes it
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_(R|L)$} $name -> stem]} continue
            set twin [$db findMaster ${stem}_SL]
            # The flow keeps the port buffers, so the bad copy frees them first
            $inst setDoNotTouch 0
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "layout_fault: $swapped cells swapped to SLVT"
    }
    keepout {
        # One logic cell moved 1 um west of the sensor, inside the ring
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
            set x [expr {[$sensor_box xMin] - round(1.0 * $dbu) - [$master getWidth]}]
            $inst setLocation $x [$sensor_box yMin]
            puts "layout_fault: [$inst getName] moved to [expr {double($x) / $dbu}] [expr {double([$sensor_box yMin]) / $dbu}]"
            break
        }
    }
    rail {
        # A VSS rail across the sensor's box on M1
        set net [$block findNet VSS]
        set swire [odb::dbSWire_create $net ROUTED]
        set y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
        odb::dbSBox_create $swire [$tech findLayer M1] [$sensor_box xMin] [expr {$y - 9}] [$sensor_box xMax] [expr {$y + 9}] FOLLOWPIN
        puts "layout_fault: VSS rail on M1 across u_sensor at y [expr {double($y) / $dbu}]"
    }
    m7 {
        # A signal wire 10 um long on the reserved track nearest the sensor
        set m7 [$tech findLayer M7]
        set track_x [[$block findTrackGrid $m7] getGridX]
        set target [expr {[$sensor_box xMin]}]
        set best [lindex $track_x 0]
        for {set index 0} {$index < [llength $track_x]} {incr index 3} {
            if {abs([lindex $track_x $index] - $target) < abs($best - $target)} {
                set best [lindex $track_x $index]
            }
        }
        set y [$sensor_box yMin]
        set net [lay_wire M7 $best $y $best [expr {$y + round(10 * $dbu)}]]
        puts "layout_fault: $net routed on M7 at x [expr {double($best) / $dbu}]"
    }
    m8 {
        # A signal wire 10 um long on M8 over the sensor
        set y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2}]
        set x [$sensor_box xMin]
        set net [lay_wire M8 $x $y [expr {$x + round(10 * $dbu)}] $y]
        puts "layout_fault: $net routed on M8 at y [expr {double($y) / $dbu}]"
    }
    shrink {
        # The die one row pitch narrower on the east side
        set die [$block getDieArea]
        set step [expr {round(2.16 * $dbu)}]
        set narrow [odb::Rect]
        $narrow init [$die xMin] [$die yMin] [expr {[$die xMax] - $step}] [$die yMax]
        $block setDieArea $narrow
        puts "layout_fault: die narrowed by 2.16 um"
    }
    default {
        puts "layout_fault: unknown fault $::env(FAULT)"
        exit 1
    }
}
write_db $::env(FAULT_OUT)
exit 0
