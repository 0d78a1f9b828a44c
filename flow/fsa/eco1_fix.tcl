# Repair after the functional change

source $::env(FSA_FLOW_DIR)/eco_common.tcl
eco_load 5_7_eco1.odb 5_7_eco1.sdc
set stem $::env(RESULTS_DIR)/5_8_fix
set before [cell_snapshot]
extract_corners $stem.before
report_state "changed block"

# Repair the new paths against the extracted wires
# The clock tree is frozen at the start database, so the clock is not
# trimmed here, and the margins are the repair stage's own.
open_edits
set_max_fanout 8 [current_design]
repair_electrical 25 30
repair_timing -setup -setup_margin 0.12 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
close_edits $before 5_8_fix

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
