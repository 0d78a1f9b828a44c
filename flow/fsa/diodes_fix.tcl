# Macro inputs after the diodes

source $::env(FSA_FLOW_DIR)/eco_common.tcl
source $::env(FSA_FLOW_DIR)/macro_diodes.tcl
eco_load $::env(FSA_SHARP_FROM).odb $::env(FSA_SHARP_FROM).sdc
set stem $::env(RESULTS_DIR)/$::env(FSA_SHARP_TO)
set before [cell_snapshot]
extract_corners $stem.before
report_state "diodes added"

# Buffer the macro inputs that the new routes left slow
# The diodes' nets are routed again among the kept wires, and on run 38's
# block five parity address inputs came out at 0.641 to 0.788 ns at slow
# behind their buf_8 drivers, against 0.452 ns at most before. Each slow
# input gets a buffer at the pin, as in the repair stage, and its new net a
# diode. In run 39 the router then moved a kept page-buffer data net, whose
# pin read 0.537 ns on sign-off's extraction, so the round runs twice. The
# block is extracted once per session, because a second extraction compounds
# the corner factors of adjust_rc (every path about 0.5 ns slower in run 38).
set slow_inputs [find_slow_macro_inputs 0.8]
set weak_drivers [find_weak_macro_drivers 0.7]
upsize_drivers $weak_drivers
open_edits
insert_planned_buffers $slow_inputs diode_$::env(FSA_SHARP_NAME)
add_macro_diodes macro_diode_$::env(FSA_SHARP_NAME)
close_edits $before $::env(FSA_SHARP_TO)

write_db $stem.odb
write_sdc -no_timestamp $stem.sdc
