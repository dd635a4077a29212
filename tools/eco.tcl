# Last repairs on the routed layout, on extracted wires (laypnr's routed-timing repair)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route.sdc
set_propagated_clock [all_clocks]

foreach name {ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_ROUNDS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco: $name is not set"
        exit 1
    }
}

# Extracted timing before the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Fillers come out for the repair and go back after it
remove_fillers

# The slew margin covers the gap between this extraction and sign-off's, which
# found pins 8% over the limit where the flow's own report found none.
set route_args [list -verbose 0 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)]
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds -all_gains \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)] \
    -repair_args [list -few_cells] \
    -route_args $route_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extracted timing after the repair
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
set faults [check_wiring]
puts "eco: $faults wiring faults"
if {$faults != 0} {
    exit 1
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
