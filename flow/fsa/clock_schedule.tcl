# Clock latency schedule

# Targets at the slow corner, nominal
set ::core_target 2.35
set ::offsets {macro_pins -0.12 read_data 0.10}

# Delay of each cell in a clock chain, first guesses at the slow corner
# Each insertion replaces its cell's figure with the delay it really added.
# Behind a tap, where the cell drives the buf_16 at the root of the tap's
# tree, buf_8 adds 0.10 ns, as little as any buffer there, and buf_4 0.14 ns.
set ::cell_delays {
  sg13g2_buf_8 0.10 sg13g2_buf_4 0.14 sg13g2_buf_1 0.12 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd3_1 0.75
}

# Take the derates off while latencies are set
# The constraints are read again after this step, which restores them.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect a clock's sinks, register clock pins and macro clock pins
proc sink_pins {clock} {
  set found [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set found [get_full_name $pin] $pin
  }
  foreach inst [get_cells -filter "is_memory==1" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {^([AB]_)?CLK$} [get_property $pin lib_pin_name]]
          && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return $found
}

proc schedule_group {name} {
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[string match *u_macro $inst]} {
    return macro_pins
  }
  if {[string match {u_parity[01].prd_data*} $inst] || [string match {u_page_buffer.read_data_slot*} $inst]} {
    return read_data
  }
  return unscheduled
}

proc group_pins {pins group} {
  set found {}
  dict for {name pin} $pins {
    if {[schedule_group $name] eq $group} {
      lappend found $pin
    }
  }
  return $found
}

# Route the block globally once and keep each sink's difference
# The placement estimate gives every clock net the one clock wire value. The
# long trunk nets route mostly on Metal4 and Metal5 at about half its
# resistance, and a trunk net that detours round the macros takes up to twice
# its Steiner capacitance, so run 15's taps came out 0.31 ns early to 0.05 ns
# late on the extraction. No single pair of trunk wire values fits, because
# the error follows each net's routed topology. The global routes see both. A
# sink's latency below is its placement estimate plus the difference between
# the global-route and the placement estimate of the tree as built, because
# the delay cells added later have no routes. The difference is kept at the
# slow corner's late arrival and the fast corner's early one. The routes are
# removed again, and the routing stage routes the block afresh.
proc measure_corrections {clocks} {
  set pins {}
  foreach clock $clocks {
    lappend pins {*}[dict values [sink_pins $clock]]
  }
  source $::env(FASTROUTE_TCL)
  source $::env(FSA_FLOW_DIR)/global_route.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  estimate_parasitics -global_routing
  set routed [dict create]
  foreach pin $pins {
    dict set routed [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  estimate_parasitics -placement
  set ::correction [dict create]
  set ::fast_correction [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    lassign [dict get $routed $name] slow fast
    dict set ::correction $name [expr {$slow - [get_property $pin arrival_max_rise]}]
    dict set ::fast_correction $name [expr {$fast - [get_property $pin arrival_min_rise]}]
  }
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  foreach {label table} [list slow $::correction fast $::fast_correction] {
    set values [dict values $table]
    puts [format "clock: global routes move %d sinks by %.3f to %.3f ns at %s, mean %.3f ns" [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $label \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Give a branch's head cell its delay plus the mean correction of its sinks
# Returns the cell with its delays at the slow and the fast corner.
proc corrected_head {cell pins} {
  set input [get_pins $cell/A]
  set output [get_pins $cell/X]
  set slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set fast [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  foreach pin $pins {
    set name [get_full_name $pin]
    set slow [expr {$slow + [dict get $::correction $name] / [llength $pins]}]
    set fast [expr {$fast + [dict get $::fast_correction $name] / [llength $pins]}]
  }
  return [list $cell $slow $fast]
}

proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {[info exists ::correction] && [dict exists $::correction $name]} {
    set value [expr {$value + [dict get $::correction $name]}]
  }
  return $value
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

proc report_clock {clock pins} {
  foreach group {unscheduled macro_pins read_data} {
    set values [lmap pin [group_pins $pins $group] {latency $pin}]
    if {[llength $values]} {
      puts [format "clock: %-8s %-11s %4d sinks, %.3f to %.3f ns, mean %.3f ns" $clock $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}

proc location_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_location {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find the set of up to three cells whose delays best fit a remainder
# Returns the error and the cells, longest first. Fewer cells win a tie.
proc fit_cells {remaining} {
  set cells [dict keys $::cell_delays]
  set best [list [expr {abs($remaining)}] {}]
  set sets [lmap cell $cells {list $cell}]
  foreach first $cells {
    foreach second $cells {
      lappend sets [list $first $second]
      foreach third $cells {
        lappend sets [list $first $second $third]
      }
    }
  }
  foreach set $sets {
    set sum [tcl::mathop::+ {*}[lmap cell $set {dict get $::cell_delays $cell}]]
    set error [expr {abs($remaining - $sum)}]
    if {$error < [lindex $best 0] - 0.001
        || ($error < [lindex $best 0] + 0.001 && [llength $set] < [llength [lindex $best 1]])} {
      set best [list $error [lsort -decreasing -command {apply {{a b} {
        expr {[dict get $::cell_delays $a] < [dict get $::cell_delays $b] ? -1 : 1}
      }}} $set]]
    }
  }
  return $best
}

# Move a delay cell's loads to its input net and delete it
proc bypass_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Add delay ahead of pins until a set of sinks reaches a target mean
# Each step plans the set of up to three cells that best fits what remains,
# inserts its longest cell and plans again on the new mean. It stops when no
# set would bring the mean nearer. Sets give steps of about 0.02 ns, where
# single cells differ by 0.1 ns. A cell's delay depends on what it drives (on
# run 15's tree a buf_1 ahead of a tap's buf_16 added 0.175 ns for 0.12), so
# a cell that leaves the mean no nearer is swapped for each shorter one in
# turn, or taken out again.
# Each swap estimates the whole block again, because replace_cell leaves the
# parasitics estimate inconsistent (EST-0104).
proc delay_ahead {label load_pins measured target location} {
  set count 0
  set mean [mean_latency $measured]
  while {$count < 8} {
    set remaining [expr {$target - $mean}]
    lassign [fit_cells $remaining] error planned
    if {![llength $planned] || $error >= abs($remaining) - 0.005} {
      break
    }
    set planned_cell [lindex $planned 0]
    set name ${label}_${count}_
    insert_buffer -load_pins $load_pins -buffer_cell $planned_cell -location $location \
      -buffer_name $name -net_name $name
    set inst [lindex [get_cells ${name}*] 0]
    set before $mean
    set kept ""
    foreach cell [dict keys [lsort -stride 2 -index 1 -real -decreasing $::cell_delays]] {
      if {$cell ne $planned_cell && [dict get $::cell_delays $cell] >= [dict get $::cell_delays $planned_cell]} {
        continue
      }
      if {$cell ne $planned_cell} {
        replace_cell $inst $cell
        estimate_parasitics -placement
      }
      set mean [mean_latency $measured]
      if {$mean - $before > 0.03} {
        dict set ::cell_delays $cell [expr {$mean - $before}]
      }
      if {abs($target - $mean) < abs($remaining) - 0.005} {
        set kept $cell
        break
      }
    }
    if {$kept eq ""} {
      bypass_cell [sta::sta_to_db_inst $inst]
      estimate_parasitics -placement
      set mean [mean_latency $measured]
      break
    }
    incr count

    # Later steps sit ahead of this one
    set load_pins [get_pins -of_objects $inst -filter "direction==input"]
  }
  return $count
}

# Take out chain cells or add more until a set of sinks is near its target
# A cell comes out when its delay fits the excess better than keeping it.
proc retrim {label cells load_pins measured target location} {
  set mean [mean_latency $measured]
  set removed 0
  while {$mean > $target + 0.025 && $removed < 3} {
    set best ""
    foreach cell $cells {
      set delay [expr {[get_property [get_pins $cell/X] arrival_max_rise] - [get_property [get_pins $cell/A] arrival_max_rise]}]
      set error [expr {abs($mean - $delay - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    if {$best eq "" || [lindex $best 0] >= $mean - $target - 0.005} {
      break
    }
    set cell [lindex $best 1]
    bypass_cell [sta::sta_to_db_inst [get_cells $cell]]
    estimate_parasitics -placement
    set cells [lsearch -all -inline -not -exact $cells $cell]
    set mean [mean_latency $measured]
    incr removed
  }
  set added 0
  if {$mean < $target - 0.025} {
    set added [delay_ahead $label $load_pins $measured $target $location]
  }
  return [list $removed $added]
}
