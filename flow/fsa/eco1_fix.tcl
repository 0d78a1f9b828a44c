# Repair after the functional change

source $::env(FSA_FLOW_DIR)/eco_common.tcl
source $::env(FSA_FLOW_DIR)/eco_trim.tcl
source $::env(FSA_FLOW_DIR)/eco1_edit.tcl
source $::env(FSA_FLOW_DIR)/macro_diodes.tcl
eco_load 5_7_eco1.odb 5_7_eco1.sdc
set stem $::env(RESULTS_DIR)/5_8_fix
set ::block [ord::get_db_block]
set before [cell_snapshot]
set start [read_start_cells $::env(RESULTS_DIR)/5_7_start_cells.txt]
extract_corners $stem.before
report_state "changed block"

# Find the macro inputs and drivers near their limits on the extraction
set slow_inputs [find_slow_macro_inputs 0.8]
set loaded_drivers [find_loaded_drivers 0.85]

# Buffer them ahead of the repairs
open_edits
insert_planned_buffers $slow_inputs eco1_macro_sharp
insert_planned_buffers $loaded_drivers eco1_load_relief net

# Repair the new paths against the extracted wires
# The clock tree is frozen at the start database, so the clock is not
# trimmed here, and the margins are the repair stage's own.
# Only the nets of the change are repaired for slew and load. The start
# database keeps its macro inputs between 75% and 90% of their limit, inside
# repair_design's slew margin, and the repair put a buf_1 550 um short of a
# page-buffer data pin on two of its row nets.
set_max_fanout 8 [current_design]
set held_nets [hold_start_nets $::env(RESULTS_DIR)/5_7_start_nets.txt $::env(REPORTS_DIR)/5_7_eco1_rerouted.txt]

# Keep the small buffers and the delay cells out of the electrical repair
# repair_design picks its repeaters on its own estimate, and in run 30 a
# sg13g2_buf_1 drove 860 um of rst_core_n towards the copied configuration
# cones and read 0.967 ns at slow. Its fanout repair then takes the weakest
# buffer left, and in run 34 a sg13g2_dlygate4sd3_1 split the page flag and
# open_done nets of channel 0 and drove their wires at 1.65 ns.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
repair_electrical 25 30
unset_dont_use $weak_buffers
release_nets $held_nets
repair_timing -setup -setup_margin 0.12 -repair_tns 100 -verbose

# Repair hold to 0.09 ns
# Sign-off's extraction of the routed change reads the repaired endpoints up
# to 0.025 ns below this session's, so the margin leaves about 0.065 ns at
# sign-off. Most endpoints near it are record paths from clk_core to
# clk_cfg, which the 0.22 ns of uncertainty between the two clocks holds to
# 0.06 to 0.10 ns before the repair.
repair_timing -hold -hold_margin 0.09 -verbose

# Add diodes where the change gave a macro pin a new net or a new route
# The scope is every net that this session touched and every net that
# session 1 touched or whose wires its router moved. The other macro nets
# keep the start database's wires and diodes.
set scope [dict create]
foreach net [touched_nets $before] {
  dict set scope [$net getName] 1
}
set channel [open $::env(REPORTS_DIR)/5_7_eco1_rerouted.txt]
while {[gets $channel line] >= 0} {
  dict set scope [lindex $line 0] 1
}
close $channel
add_macro_diodes eco1_diode $scope
set held [hold_resized $start $before]
close_edits $before 5_8_fix
release_held $held

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
