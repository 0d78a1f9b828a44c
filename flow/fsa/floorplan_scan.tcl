# Scan flops before the power grid

source $::env(FSA_FLOW_DIR)/scan_swap.tcl

# Read the constraints again
# Exceptions that named a swapped flop lost it with the old instance, and an
# exception left without its endpoints would widen to the whole clock.
sta::clear_sta
read_sdc $::env(FSA_FUNC_SDC)
