# Port buffers kept
# Every switching port must meet a buffer. Port buffering leaves a few loads on an
# input's own net, timing-driven placement turns some port buffers into inverters,
# and later repair can fold a buffer into the gate behind it or hang new loads on
# the port's net. Each signal port therefore gets exactly one buffer here, a new
# one where it has none or shares its net, and the buffers and the ports' nets are
# kept as they are from now on. The clock ports are left to the tree builder.
# Every port buffer is moved onto its pin, because inside the fences global
# placement drew some of them far towards their loads: a writeback buffer stood
# 115 um from its pin, and the port's wire broke the slew limit (runs record
# regions-1). Legalization then puts it on the nearest row of its fence.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set ports [get_full_name $port] 1
}

proc port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set kept 0
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $ports $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]

    # A port whose net holds one buffer and nothing else keeps it
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation {*}[port_location $bterm]
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr kept
        continue
    }

    # Otherwise a new buffer takes the net's cells to a net of their own
    set label [string map {[ _ ] _} $name]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$label]
    set inner [odb::dbNet_create $block port_net_$label]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {$input} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation {*}[port_location $bterm]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    incr added
}
global_connect
puts "Port buffers: $kept kept, $added added, on [dict size $ports] ports"
