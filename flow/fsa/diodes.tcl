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
extract_corners $stem.diodes
report_state "diodes added"

# Buffer the macro inputs that the new routes left slow
# The diodes' nets are routed again among the kept wires, and on run 38's
# block five parity address inputs came out at 0.641 to 0.788 ns behind
# their buf_8 drivers, against 0.452 ns at most before. Each gets a buffer at
# the pin, as in the repair stage, and its new net a diode.
set slow_inputs [find_slow_macro_inputs 0.8]
set weak_drivers [find_weak_macro_drivers 0.7]
set before [cell_snapshot]
upsize_drivers $weak_drivers
open_edits
insert_planned_buffers $slow_inputs diode_sharp
add_macro_diodes macro_diode_sharp
close_edits $before 5_7_sharp
extract_corners $stem
report_state "slow macro inputs buffered"

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
