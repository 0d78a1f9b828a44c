# Bad input for tests/eco/clear_arcs.tcl: an uncertainty longer than every period
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 20.0 [all_clocks]
