# Clock schedule and timing repair after the tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Set the insertion delay and the offsets
source $::env(FSA_FLOW_DIR)/clock_schedule.tcl
source $::env(FSA_FLOW_DIR)/clock_offsets.tcl

# Read the constraints again against the built tree
# Port budgets count from the tree's mean arrival, which only exists now.
set ::clock_tree_built 1
source $::env(FSA_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the clock as corrected by the global routes
# The assigned delays stay in this session only, and write_sdc leaves them out.
foreach head $::corrected_heads {
  lassign $head cell slow fast
  foreach {scene delay} [list slow $slow fast $fast] {
    foreach check {-min -max} {
      set_assigned_delay -cell -scene $scene $check -rise -fall -from [get_pins $cell/A] -to [get_pins $cell/X] $delay
    }
  }
}
puts "clock: [llength $::corrected_heads] branch heads timed with their corrected delays"

# Repair setup and hold at both corners, then legalize and connect the new cells
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/4_2_schedule.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_2_schedule.sdc
