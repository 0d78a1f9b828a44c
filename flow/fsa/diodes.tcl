# Antenna diodes on the routed block

source $::env(FSA_FLOW_DIR)/eco_common.tcl
source $::env(FSA_FLOW_DIR)/macro_diodes.tcl
eco_load 5_6_fix.odb 5_6_fix.sdc
set stem $::env(RESULTS_DIR)/5_7_diodes
set before [cell_snapshot]

# Add the diodes and route their nets again
keep_wires
open_edits
add_macro_diodes macro_diode
close_edits $before 5_7_diodes

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
