# Timing repair on the built clock tree

# The port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(INTRA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
