# Flat port timing of the routed block

set check_name flat_ports
source [file join [file dirname [info script]] ports.tcl]

set views build/flow/views
if {[info exists ::env(FSA_VIEWS)]} {
  set views $::env(FSA_VIEWS)
}
set corner slow
if {[info exists ::env(FSA_CORNER)]} {
  set corner $::env(FSA_CORNER)
}
set mode func
if {[info exists ::env(FSA_MODE)]} {
  set mode $::env(FSA_MODE)
}
set interfaces [mode_interfaces $mode]
set record [file join [file dirname $views] check_views flat_${mode}_$corner.tcl]
set netlist $views/fsa.v
set spef $views/fsa_$corner.spef

# Load the routed block at the corner
# The delivered netlist is read, because the flow's 6_final.v drops the
# antenna diodes and leaves the nets through them partly annotated.
# The mode's SDC is read as signed off, less its input drivers, and before
# the clocks are propagated, so that its port budgets have no reference pin
# and can be set again below.
unset -nocomplain ::env(FSA_SCAN_EN_FREE) ::clock_tree_built
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
if {[catch {
  set limits [read_limits signoff/fsa.limits.toml $mode]
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $netlist
  link_design fsa
  read_sdc [expr {[info exists ::env(FSA_SDC_DIR)] ? $::env(FSA_SDC_DIR) : "flow/fsa"}]/$mode.sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  apply_uncertainty $limits
  load_outputs $limits
} message]} {
  fail "cannot load the block: $message"
  finish
}
puts "flat_ports: $netlist with $spef, $mode mode, $corner corner"

# Time the ports with ideal input edges and no derates, as the model is written
unset_timing_derate
set offsets [dict create]
foreach {interface side clock pattern} $interfaces {
  if {![dict exists $offsets $clock]} {
    dict set offsets $clock [mean_clock_arrival $clock]
    puts [format "flat_ports: %s mean register clock arrival %.3f ns" $clock [dict get $offsets $clock]]
  }
}
apply_budgets $limits $offsets
set ideal [port_slacks]
set ideal_ports [each_port_slacks]

# Time them again with the specification's input drivers
drive_inputs $limits
set driven [port_slacks]
set driven_ports [each_port_slacks]

# Time them again with the sign-off derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set derated [port_slacks]

puts [format "flat_ports: %-10s %-13s %8s %8s %8s" interface check ideal driven derated]
dict for {interface checks} $ideal {
  dict for {check slack} $checks {
    puts [format "flat_ports: %-10s %-13s %8s %8s %8s" $interface $check \
      [ns $slack] [ns [dict get $driven $interface $check]] [ns [dict get $derated $interface $check]]]
    if {$slack eq "INF"} {
      fail "$interface $check has no timed path"
    }
  }
}

# Record the figures for the model check
if {$failures} {
  finish
}
file mkdir [file dirname $record]
set file [open $record w]
puts $file "set flat_mode $mode"
puts $file "set flat_corner $corner"
puts $file [list set flat_offsets $offsets]
puts $file [list set flat_ideal $ideal]
puts $file [list set flat_driven $driven]
puts $file [list set flat_ideal_ports $ideal_ports]
puts $file [list set flat_driven_ports $driven_ports]
puts $file [list set flat_derated $derated]
close $file
puts "flat_ports: wrote $record"
finish
