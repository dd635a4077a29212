# Routing trial of the abstract: a chip net on a reserved M7 track over the block

foreach name {TRIAL_LEF TRIAL_WORK PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "route_trial: $name is not set"
        exit 1
    }
}
set work $::env(TRIAL_WORK)
set platform $::env(PLATFORM_DIR)
file mkdir $work

# A top of two feed-throughs beside the block
set handle [open $work/chip.v w]
puts $handle "module chip (a, y, b, z);\n  input a;\n  output y;\n  input b;\n  output z;"
puts $handle "  intra_pred u_block ();\n  assign y = a;\n  assign z = b;\nendmodule"
close $handle

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TRIAL_LEF)
read_verilog $work/chip.v
link_design chip

# Floorplan
# The block's origin stands on a multiple of three M7 pitches, so that its
# reserved tracks are tracks of the chip too.
initialize_floorplan -die_area {0 0 256.32 181.44} -core_area {0.96 0.96 255.36 180.48} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set inst [$block findInst u_block]
$inst setLocation [expr {round(1.92 * $dbu)}] [expr {round(5.76 * $dbu)}]
$inst setPlacementStatus FIRM

# Pins
# a and y stand on the block's reserved track 300, b and z on the free track next to it.
set reserved [expr {1.920 + 0.016 + 0.064 * 300}]
set free [expr {$reserved + 0.064}]
place_pin -pin_name a -layer M7 -location [list $reserved 0.05] -pin_size {0.032 0.1}
place_pin -pin_name y -layer M7 -location [list $reserved 181.39] -pin_size {0.032 0.1}
place_pin -pin_name b -layer M7 -location [list $free 0.05] -pin_size {0.032 0.1}
place_pin -pin_name z -layer M7 -location [list $free 181.39] -pin_size {0.032 0.1}

# Route
set_routing_layers -signal M7-M8
global_route -allow_congestion
detailed_route -output_drc $work/drc.rpt -verbose 0

# Verdict
# The net on the reserved track must run straight over the block, and the
# router must leave no violation.
if {![file exists $work/drc.rpt]} {
    puts "CHECK route_trial FAIL the router wrote no violation report"
    exit 1
}
set handle [open $work/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set wire [[[$block findBTerm a] getNet] getWire]
if {$wire eq "NULL"} {
    puts "CHECK route_trial FAIL the net on reserved track x $reserved has no wire"
    exit 1
}
set box [$wire getBBox]
set length [expr {double([$wire getLength]) / $dbu}]
set straight [expr {[$box xMin] >= round(($reserved - 0.016) * $dbu) && [$box xMax] <= round(($reserved + 0.016) * $dbu)}]
if {$straight && $markers == 0} {
    puts [format "CHECK route_trial PASS a chip net crosses the block on reserved M7 track x %.3f, %.2f um long, no violation" \
        $reserved $length]
} else {
    puts [format "CHECK route_trial FAIL the net on reserved M7 track x %.3f spans x %.3f to %.3f and is %.2f um long, %d violations" \
        $reserved [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] $length $markers]
}
