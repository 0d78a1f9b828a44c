# Clock latency schedule

# Targets at the slow corner, nominal
set ::core_target 2.35
set ::offsets {macro_pins -0.12 read_data 0.10}

# Delay of each cell in a clock chain, first guesses at the slow corner
# Each insertion replaces its cell's figure with the delay it really added.
set ::cell_delays {
  sg13g2_buf_4 0.10 sg13g2_buf_1 0.12 sg13g2_dlygate4sd1_1 0.30 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75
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

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

proc report_clock {clock pins} {
  foreach group {unscheduled macro_pins read_data} {
    set values [lmap pin [group_pins $pins $group] {get_property $pin arrival_max_rise}]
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

# Add delay ahead of pins until a set of sinks reaches a target mean
# Each step takes the cell whose delay best fits what remains, and stops when
# no cell would bring the mean nearer. Cells are never resized afterwards,
# because replace_cell leaves the parasitics estimate inconsistent (EST-0104).
proc delay_ahead {label load_pins measured target location} {
  set count 0
  set mean [mean_latency $measured]
  while {$count < 8} {
    set remaining [expr {$target - $mean}]
    set best ""
    dict for {cell delay} $::cell_delays {
      set error [expr {abs($remaining - $delay)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $cell]
      }
    }
    lassign $best error cell
    if {$error >= abs($remaining) - 0.005} {
      break
    }
    insert_buffer -load_pins $load_pins -buffer_cell $cell -location $location \
      -buffer_name ${label}_${count}_ -net_name ${label}_${count}_
    incr count
    set before $mean
    set mean [mean_latency $measured]
    if {$mean - $before > 0.03} {
      dict set ::cell_delays $cell [expr {$mean - $before}]
    }
    # Later steps sit ahead of this one
    set load_pins [get_pins -of_objects [lindex [get_cells ${label}_[expr {$count - 1}]_*] 0] -filter "direction==input"]
  }
  return $count
}
