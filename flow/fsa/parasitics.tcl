# Wire parasitics of the estimates

# Via resistance per cut, the platform's
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3

# The values live in a procedure, because ORFS sources this file inside one
# and the flow's own scripts at top level.
proc fsa_set_wire_rc {} {
  # Nominal wire per layer, for the global-route estimate
  # Resistance in kohm/um, capacitance in pF/um. Each pair is a least-squares
  # fit of run 11's global routes to the extraction of its routed block, on the
  # signal nets of 100 um and up (flow/lib/correlate_rc.tcl). The extraction
  # counts 20 ohm per via cut where the estimate keeps the lower values above,
  # so the layer resistances carry the difference.
  set layer_rc [dict create]
  # Metal1 carries no global-route length in run 11, so the platform's values stay
  dict set layer_rc Metal1 {8.54576E-03 1.0E-10}
  # Metal2, 1,365 mm in run 11, low capacitance from the pin-access stubs of short nets
  dict set layer_rc Metal2 {2.590E-03 1.133E-04}
  # Metal3, 1,224 mm in run 11
  dict set layer_rc Metal3 {8.24E-04 1.504E-04}
  # Metal4, 731 mm in run 11
  dict set layer_rc Metal4 {7.00E-04 1.624E-04}
  # Metal5, 542 mm in run 11, about twice the platform's capacitance
  dict set layer_rc Metal5 {5.80E-04 1.624E-04}

  # Nominal wire per Steiner length, for the placement estimate
  # Both include the detour of the routes over the Steiner tree. Resistance is
  # fitted on the nets of 300 um and up only, the ones whose wire resistance
  # shows in a delay.
  # Signal wire of run 11, capacitance on 7,566 nets of 100 um and up, resistance on 2,042 of 300 um and up
  set signal_rc {1.089E-03 1.767E-04}
  # Clock wire of run 11, 359 clock nets with 81 mm of Steiner length
  set clock_rc {1.796E-03 1.479E-04}

  # Scale the capacitance to each corner as sign-off does
  # Sign-off takes the extracted capacitance 12% up at the slow corner and 12%
  # down at the fast one, and keeps the resistance. A session without corners
  # reads the slow libraries, so it gets the slow values.
  set settings {}
  foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
    if {[sta::find_scene $corner] ne "NULL"} {
      lappend settings $factor [list -corner $corner]
    }
  }
  if {![llength $settings]} {
    set settings {1.12 {}}
  }
  foreach {factor corner} $settings {
    dict for {layer values} $layer_rc {
      lassign $values resistance capacitance
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}] {*}$corner
    }
    set_wire_rc -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $factor}] {*}$corner
    set_wire_rc -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $factor}] {*}$corner
  }
}
fsa_set_wire_rc
