# Timing repair after the clock tree

# Read the constraints again against the built tree
# Port budgets count from the tree's mean arrival, which only exists now.
set ::clock_tree_built 1
source $::env(FSA_FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize and connect the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
