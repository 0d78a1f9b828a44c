# Parasitics correlation at the slow corner

source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
  puts "correlate: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "correlate: $message"
  flush stdout
}

# Check the inputs
foreach name {FSA_ODB FSA_SDC FSA_SPEF_SLOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $name $::env($name)"
  }
}
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  set rc_file $::env(LAYER_PARASITICS_FILE)
}
if {![file readable $rc_file]} {
  fail "cannot read the parasitics file $rc_file"
}
set sample_names {}
if {[env_var_exists_and_non_empty FSA_NETS]} {
  set sample_names $::env(FSA_NETS)
}
set work [file join [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : "/tmp"}] correlate_rc_[pid]]
file mkdir $work

# Load the design as the flow does
progress "database $::env(FSA_ODB)"
progress "constraints $::env(FSA_SDC)"
progress "extraction $::env(FSA_SPEF_SLOW)"
progress "estimate from $rc_file"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FSA_ODB)
read_sdc $::env(FSA_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $rc_file
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set scene [sta::find_scene slow]
if {$scene eq "NULL"} {
  fail "the flow defines no slow corner (CORNERS)"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Collect the nets
set nets {}
set sta_net [dict create]
set db_name [dict create]
set is_macro_net [dict create]
set pin_count [dict create]
set pin_cap [dict create]
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [get_full_name $net]
  lappend nets $name
  dict set sta_net $name $net
  dict set pin_cap $name [expr {[$net pin_capacitance $scene max] * 1e15}]
  dict set db_name $name [$db_net getName]
  dict set pin_count $name [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}]
  set macro 0
  foreach iterm [$db_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
      break
    }
  }
  dict set is_macro_net $name $macro
}
set has_guides 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set has_guides 1
    break
  }
}
progress "[llength $nets] signal and clock nets, global route guides [expr {$has_guides ? "present" : "absent"}]"

# Read the wire capacitance (fF) and resistance (ohm) of every net from a SPEF file
proc spef_totals {file} {
  set channel [open $file]
  fconfigure $channel -buffersize 4194304
  set cap_scale ""
  set res_scale ""
  set names [dict create]
  set totals [dict create]
  set state ""
  set net ""
  set cap 0.0
  set res 0.0
  while {[gets $channel line] >= 0} {
    if {$line eq ""} {
      continue
    }
    if {[string index $line 0] eq "*"} {
      set key [lindex $line 0]
      switch -- $key {
        *C_UNIT {
          set cap_scale [expr {[lindex $line 1] * [dict get {PF 1e3 FF 1.0} [lindex $line 2]]}]
        }
        *R_UNIT {
          set res_scale [expr {[lindex $line 1] * [dict get {OHM 1.0 KOHM 1e3} [lindex $line 2]]}]
        }
        *NAME_MAP {
          set state map
        }
        *D_NET {
          set net [lindex $line 1]
          if {[string index $net 0] eq "*"} {
            set net [dict get $names $net]
          }
          set cap [expr {[lindex $line 2] * $cap_scale}]
          set res 0.0
          set state net
        }
        *RES {
          set state res
        }
        *END {
          if {$net ne ""} {
            dict set totals $net [list $cap $res]
          }
          set net ""
          set state ""
        }
        *CONN - *CAP - *PORTS - *POWER_NETS - *GROUND_NETS {
          set state other
        }
        default {
          if {$state eq "map" && [string is digit -strict [string range $key 1 end]]} {
            dict set names $key [lindex $line 1]
          }
        }
      }
    } elseif {$state eq "res"} {
      set res [expr {$res + [lindex $line 3] * $res_scale}]
    }
  }
  close $channel
  if {$cap_scale eq "" || $res_scale eq ""} {
    error "no C_UNIT or R_UNIT in $file"
  }
  return $totals
}

proc estimate {mode stem} {
  estimate_parasitics -$mode -spef_file $stem.spef
  set totals [spef_totals ${stem}_slow.spef]
  file delete {*}[glob -nocomplain ${stem}_*.spef]
  return $totals
}

proc value {totals net index} {
  if {[dict exists $totals $net]} {
    return [lindex [dict get $totals $net] $index]
  }
  return 0.0
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  if {![llength $sorted]} {
    return 0.0
  }
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

proc violations {check file} {
  report_check_types -$check -violators -scenes slow > $file
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match *(VIOLATED)* $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Measure timing, limits and slews under the parasitics now loaded
proc measure {label} {
  global scene work heavy_pins
  set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  set endpoints {}
  foreach path_end [lrange $worst 0 9] {
    lappend endpoints [list [get_full_name [$path_end pin]] [ns [$path_end slack]] [$path_end pin]]
  }
  set result [dict create \
    wns [ns [sta::worst_slack_scene $scene max]] \
    tns [ns [sta::total_negative_slack_scene_cmd $scene max]] \
    hold [ns [sta::worst_slack_scene $scene min]] \
    capacitance [violations max_capacitance $work/$label.capacitance.rpt] \
    slew [violations max_slew $work/$label.slew.rpt] \
    endpoints $endpoints]
  set slews [dict create]
  dict for {net pins} $heavy_pins {
    set worst_slew 0.0
    foreach pin $pins {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
    dict set slews $net $worst_slew
  }
  dict set result slews $slews
  return $result
}

proc endpoint_slack {pin} {
  set path_end [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {$path_end eq ""} {
    return "unconstrained"
  }
  return [format %.3f [ns [$path_end slack]]]
}

# Estimate with the parasitics file
progress "estimating from placement"
set placement [estimate placement $work/placement]
set routing [dict create]
if {$has_guides} {
  progress "estimating from global routes"
  set routing [estimate global_routing $work/routing]
}
progress "reading the extraction"
set extraction [spef_totals $::env(FSA_SPEF_SLOW)]
set missing 0
foreach net $nets {
  if {![dict exists $extraction $net] && [dict get $pin_count $net] > 1} {
    incr missing
  }
}
if {$missing > 0.01 * [llength $nets]} {
  fail "$missing nets with two or more pins have no extracted parasitics"
}

# Pick the heavy nets, whose drivers meet the capacitance and slew limits
# A net is heavy when any of the three gives it a load of 100 fF or more.
proc load {totals net} {
  return [expr {[dict get $::pin_cap $net] + [value $totals $net 0]}]
}
set heavy_pins [dict create]
foreach net $nets {
  if {max([load $extraction $net], [load $placement $net], [load $routing $net]) >= 100.0} {
    dict set heavy_pins $net [get_pins -of_objects [dict get $sta_net $net]]
  }
}

# Time each parasitics source
set results [dict create]
set sources {extraction placement}
if {$has_guides} {
  lappend sources routing
}
foreach source $sources {
  progress "timing with the $source parasitics"
  switch $source {
    extraction {
      read_spef -corner slow $::env(FSA_SPEF_SLOW)
    }
    placement {
      estimate_parasitics -placement
    }
    routing {
      estimate_parasitics -global_routing
    }
  }
  dict set results $source [measure $source]
  set slacks [dict create]
  foreach endpoint [dict get $results extraction endpoints] {
    dict set slacks [lindex $endpoint 0] [endpoint_slack [lindex $endpoint 2]]
  }
  dict set results $source at $slacks
}

# Measure the clk_core taps without derates, as the schedule is defined
set registers [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
proc tap_sinks {tap} {
  global registers
  set found {}
  set pending [get_nets -of_objects [get_pins -of_objects $tap -filter "direction==output"]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[dict exists $registers [get_full_name $pin]]} {
        lappend found $pin
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        set next [get_nets -of_objects $output]
        if {[llength $next] != 1} {
          continue
        }
        set db_net [sta::sta_to_db_net $next]
        if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
          lappend pending $next
        }
      }
    }
  }
  return $found
}
set taps {}
foreach cell [get_cells clk_core_tap*] {
  if {[regexp {^clk_core_tap[0-9]+$} [get_full_name $cell]]} {
    lappend taps [get_full_name $cell]
  }
}
set taps [lsort -dictionary $taps]
if {![llength $taps]} {
  fail "no clk_core_tap instances"
}
set tap_pins [dict create]
foreach tap $taps {
  dict set tap_pins $tap [tap_sinks [get_cells $tap]]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set latencies [dict create]
foreach source $sources {
  progress "clock latencies with the $source parasitics"
  switch $source {
    extraction {
      read_spef -corner slow $::env(FSA_SPEF_SLOW)
    }
    placement {
      estimate_parasitics -placement
    }
    routing {
      estimate_parasitics -global_routing
    }
  }
  foreach tap $taps {
    set values [lmap pin [dict get $tap_pins $tap] {get_property $pin arrival_max_rise}]
    dict set latencies $source $tap [list [llength $values] \
      [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}] \
      [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 0.0}] \
      [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]]
  }
}

# Probe the placement estimate for Steiner length and clock class
# The probes come last, because a corner's wire values cannot be unset again,
# and they use a tiny value for nothing, because zero falls back to the values
# without corner. Signal wires get no resistance and clock wires 1 kohm/um, so
# the resistance tells the estimator's clock nets from its signal nets.
progress "probing the placement estimate"
estimate_parasitics -placement
set resizer_length [sta::distance_sta_ui [rsz::find_max_wire_length]]
foreach id {10 11 12 13} {
  suppress_message EST $id
}
set tiny 1e-12
foreach corner [sta::scenes] {
  set_wire_rc -signal -resistance $tiny -capacitance 1e-3 -corner $corner
  set_wire_rc -clock -resistance 1.0 -capacitance 1e-3 -corner $corner
}
set probe [estimate placement $work/probe_placement]
set steiner [dict create]
set is_clock [dict create]
set placement_base [dict create]
foreach net $nets {
  set length [value $probe $net 0]
  set res [value $probe $net 1]
  set clock [expr {$res > 500.0 * $length && $length > 0}]
  dict set steiner $net $length
  dict set is_clock $net $clock
  dict set placement_base $net [expr {$clock ? $res - 1000.0 * $length : $res}]
}

# Probe the global-route estimate for each layer's length
# Each probe gives one layer 1 fF/um and every other layer nothing, with no
# wire resistance, so what resistance remains is the vias'.
set layers {}
set max_level 5
if {[env_var_exists_and_non_empty MAX_ROUTING_LAYER]} {
  set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $max_level} {
    lappend layers [$layer getName]
  }
}
set layer_length [dict create]
set via_res [dict create]
if {$has_guides} {
  foreach layer $layers {
    progress "probing the global-route estimate on $layer"
    foreach corner [sta::scenes] {
      foreach other $layers {
        set_layer_rc -layer $other -resistance $tiny -capacitance [expr {$other eq $layer ? 1e-3 : $tiny}] -corner $corner
      }
    }
    set probe [estimate global_routing $work/probe_$layer]
    foreach net $nets {
      dict set layer_length $net $layer [value $probe $net 0]
      dict set via_res $net [value $probe $net 1]
    }
  }
}

# Pick the sample nets
# Signal nets are taken at the quartiles of each length class, from the
# synthesized names that stay alike between runs, and the clock sample is the
# tap outputs.
proc length_class {net} {
  global is_clock steiner
  if {[dict get $is_clock $net]} {
    return clock
  }
  set length [dict get $steiner $net]
  if {$length < 20.0} {
    return short
  } elseif {$length < 200.0} {
    return medium
  }
  return long
}
if {![llength $sample_names]} {
  foreach class {short medium long} {
    set candidates {}
    foreach net $nets {
      if {[regexp {^_[0-9]+_$} $net] && [length_class $net] eq $class && [dict get $pin_count $net] > 1} {
        lappend candidates [list $net [dict get $steiner $net]]
      }
    }
    set candidates [lsort -real -index 1 $candidates]
    foreach fraction {0.25 0.5 0.75 0.99} {
      if {[llength $candidates]} {
        lappend sample_names [lindex $candidates [expr {int($fraction * [llength $candidates])}] 0]
      }
    }
  }
  set heaviest ""
  foreach net $nets {
    if {![dict get $is_clock $net] && ($heaviest eq "" || [value $extraction $net 0] > [value $extraction $heaviest 0])} {
      set heaviest $net
    }
  }
  lappend sample_names $heaviest
  foreach tap [lrange $taps 0 3] {
    lappend sample_names [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $tap] -filter "direction==output"]]]
  }
}
foreach net $sample_names {
  if {![dict exists $db_name $net]} {
    fail "sample net $net is not in the design"
  }
}

# Take the routed length of the sample and of the long nets
set long_nets {}
foreach net $nets {
  if {![dict get $is_clock $net] && [dict get $steiner $net] >= 300.0} {
    lappend long_nets $net
  }
}
set routed [dict create]
set routed_names [lsort -unique [concat $sample_names $long_nets]]
set sta_name [dict create]
foreach net $routed_names {
  dict set sta_name [dict get $db_name $net] $net
}
progress "routed length of [llength $routed_names] nets"
tee -quiet -file $work/wire_length.log \
  [list report_wire_length -net $routed_names -detailed_route -file $work/wire_length.csv]
set channel [open $work/wire_length.csv]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "drt:"} {
    dict set routed [dict get $sta_name [lindex $fields 1]] [lindex $fields 2]
  }
}
close $channel
if {[dict size $routed] < [llength $routed_names]} {
  fail "routed length missing for [expr {[llength $routed_names] - [dict size $routed]}] nets"
}

# Write every net's figures when asked
if {[env_var_exists_and_non_empty FSA_CSV]} {
  set channel [open $::env(FSA_CSV) w]
  puts $channel [join [concat {net clock macro pins pin_fF steiner_um routed_um} [lmap layer $layers {string cat $layer _um}] \
    {via_ohm placement_fF placement_ohm placement_base_ohm routing_fF routing_ohm extraction_fF extraction_ohm}] ,]
  foreach net $nets {
    set row [list $net [dict get $is_clock $net] [dict get $is_macro_net $net] [dict get $pin_count $net] \
      [dict get $pin_cap $net] [dict get $steiner $net] \
      [expr {[dict exists $routed $net] ? [dict get $routed $net] : ""}]]
    foreach layer $layers {
      lappend row [expr {$has_guides ? [dict get $layer_length $net $layer] : ""}]
    }
    lappend row [expr {$has_guides ? [dict get $via_res $net] : ""}] [value $placement $net 0] [value $placement $net 1] \
      [dict get $placement_base $net] [value $routing $net 0] [value $routing $net 1] [value $extraction $net 0] \
      [value $extraction $net 1]
    puts $channel [join $row ,]
  }
  close $channel
  progress "net figures in $::env(FSA_CSV)"
}

# Fit the placement estimate per Steiner length
proc placement_fit {clock minimum} {
  global nets is_clock steiner extraction placement_base
  set length 0.0
  set cap 0.0
  set res 0.0
  foreach net $nets {
    if {[dict get $is_clock $net] == $clock && [dict get $steiner $net] >= $minimum} {
      set length [expr {$length + [dict get $steiner $net]}]
      set cap [expr {$cap + [value $extraction $net 0]}]
      set res [expr {$res + [value $extraction $net 1] - [dict get $placement_base $net]}]
    }
  }
  if {$length <= 0} {
    return {0 0 0}
  }
  return [list $length [expr {$cap / $length}] [expr {$res / $length}]]
}

# Solve the least-squares fit of targets against per-layer lengths
proc least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  set matrix {}
  for {set i 0} {$i < $size} {incr i} {
    set line {}
    for {set j 0} {$j < $size} {incr j} {
      set sum 0.0
      foreach row $rows {
        set sum [expr {$sum + [lindex $row $i] * [lindex $row $j]}]
      }
      lappend line $sum
    }
    set sum 0.0
    foreach row $rows target $targets {
      set sum [expr {$sum + [lindex $row $i] * $target}]
    }
    lappend line $sum
    lappend matrix $line
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
        set pivot $k
      }
    }
    set swap [lindex $matrix $i]
    lset matrix $i [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set divisor [lindex $matrix $i $i]
    if {abs($divisor) < 1e-12} {
      error "singular layer fit"
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {[lindex $matrix $k $i] / $divisor}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $solution
}

# Fit each layer of the global-route estimate
# Layers that carry under 1% of the length, or would fit below zero, keep no
# wire of their own in the fit.
proc layer_fit {index minimum} {
  global nets layers layer_length extraction via_res steiner is_clock
  set selected {}
  foreach net $nets {
    if {![dict get $is_clock $net] && [dict get $steiner $net] >= $minimum && [dict exists $extraction $net]} {
      lappend selected $net
    }
  }
  set totals [dict create]
  foreach net $selected {
    foreach layer $layers {
      if {![dict exists $totals $layer]} {
        dict set totals $layer 0.0
      }
      dict set totals $layer [expr {[dict get $totals $layer] + [dict get $layer_length $net $layer]}]
    }
  }
  set all [tcl::mathop::+ {*}[dict values $totals]]
  set fitted {}
  foreach layer $layers {
    if {[dict get $totals $layer] >= 0.01 * $all} {
      lappend fitted $layer
    }
  }
  while {1} {
    set rows {}
    set targets {}
    foreach net $selected {
      lappend rows [lmap layer $fitted {dict get $layer_length $net $layer}]
      lappend targets [expr {[value $extraction $net $index] - ($index ? [dict get $via_res $net] : 0.0)}]
    }
    set solution [least_squares $rows $targets]
    set negative [lsearch -exact [lmap value $solution {expr {$value < 0}}] 1]
    if {$negative < 0} {
      break
    }
    set fitted [lreplace $fitted $negative $negative]
  }
  set result [dict create]
  foreach layer $layers {
    dict set result $layer [list [dict get $totals $layer] 0.0]
  }
  foreach layer $fitted value $solution {
    dict set result $layer [list [dict get $totals $layer] $value]
  }
  return $result
}

# Print the table
set rule [string repeat - 96]
puts $rule
puts "Parasitics correlation at the slow corner"
puts "  database     $::env(FSA_ODB)"
puts "  extraction   $::env(FSA_SPEF_SLOW)"
puts "  estimate     $rc_file"
puts $rule
puts [format "%-34s %14s %14s %14s" "Timing and limits" placement "global route" extraction]
foreach {key label} {wns "worst setup slack (ns)" tns "total negative slack (ns)" hold "worst hold slack (ns)"
                     capacitance "capacitance violations" slew "slew violations"} {
  set row [format "%-34s" $label]
  foreach source {placement routing extraction} {
    if {[dict exists $results $source]} {
      set number [dict get $results $source $key]
      append row [format " %14s" [expr {[string is integer $number] ? $number : [format %.3f $number]}]]
    } else {
      append row [format " %14s" "no guides"]
    }
  }
  puts $row
}
puts ""
puts [format "%-56s %11s %11s %11s" "Worst endpoints of the extraction, slack (ns)" placement "global rt" extraction]
foreach endpoint [dict get $results extraction endpoints] {
  lassign $endpoint pin slack
  set row [format "%-56s" $pin]
  foreach source {placement routing} {
    if {[dict exists $results $source]} {
      append row [format " %11s" [dict get $results $source at $pin]]
    } else {
      append row [format " %11s" -]
    }
  }
  append row [format " %11.3f" $slack]
  puts $row
}
puts ""
puts [format "%-34s %14s %14s %14s" "Wire capacitance (pF)" placement "global route" extraction]
foreach class {signal clock} {
  set sums {0.0 0.0 0.0}
  foreach net $nets {
    if {[dict get $is_clock $net] == ($class eq "clock")} {
      lset sums 0 [expr {[lindex $sums 0] + [value $placement $net 0]}]
      lset sums 1 [expr {[lindex $sums 1] + [value $routing $net 0]}]
      lset sums 2 [expr {[lindex $sums 2] + [value $extraction $net 0]}]
    }
  }
  puts [format "%-34s %14.1f %14s %14.1f" "  $class nets" [expr {[lindex $sums 0] / 1e3}] \
    [expr {$has_guides ? [format %.1f [expr {[lindex $sums 1] / 1e3}]] : "no guides"}] [expr {[lindex $sums 2] / 1e3}]]
}
puts ""
puts "Per Steiner length, signal nets"
puts [format "%-14s %7s %10s %10s %10s %10s %10s %10s" length nets "ext fF/um" "plc/ext" "grt/ext" "ext ohm/um" "plc/ext R" "grt/ext R"]
foreach {low high} {0 10 10 30 30 100 100 300 300 1000 1000 1e9} {
  set sums {0 0.0 0.0 0.0 0.0 0.0 0.0 0.0}
  foreach net $nets {
    set length [dict get $steiner $net]
    if {[dict get $is_clock $net] || $length < $low || $length >= $high || ![dict exists $extraction $net]} {
      continue
    }
    set values [list 1 $length [value $extraction $net 0] [value $placement $net 0] [value $routing $net 0] \
      [value $extraction $net 1] [value $placement $net 1] [value $routing $net 1]]
    set sums [lmap sum $sums add $values {expr {$sum + $add}}]
  }
  lassign $sums count length cap_ext cap_pl cap_gr res_ext res_pl res_gr
  if {!$count} {
    continue
  }
  puts [format "%-14s %7d %10.4f %10.3f %10s %10.2f %10.3f %10s" \
    [expr {$high > 1e8 ? "$low um and up" : "$low-$high um"}] $count [expr {$length > 0 ? $cap_ext / $length : 0}] \
    [expr {$cap_pl / max($cap_ext, 1e-9)}] [expr {$has_guides ? [format %.3f [expr {$cap_gr / max($cap_ext, 1e-9)}]] : "-"}] \
    [expr {$length > 0 ? $res_ext / $length : 0}] [expr {$res_pl / max($res_ext, 1e-9)}] \
    [expr {$has_guides ? [format %.3f [expr {$res_gr / max($res_ext, 1e-9)}]] : "-"}]]
}
puts ""
puts "Placement fit against the extraction (wire per Steiner um, resistance less the estimate's pin vias)"
puts [format "%-34s %12s %14s %14s" nets "length (mm)" "cap (fF/um)" "res (ohm/um)"]
foreach {clock minimum label} {0 0 "signal, all" 0 30 "signal, 30 um and up" 0 100 "signal, 100 um and up"
                               0 300 "signal, 300 um and up" 1 0 "clock, all"} {
  lassign [placement_fit $clock $minimum] length cap res
  puts [format "%-34s %12.1f %14.5f %14.4f" $label [expr {$length / 1e3}] $cap $res]
}
if {$has_guides} {
  puts ""
  puts "Layer fit of the global-route estimate against the extraction, signal nets (vias as in the parasitics file)"
  puts [format "%-12s %12s %14s %14s %14s %14s" layer "length (mm)" "cap (fF/um)" "res (ohm/um)" \
    "cap, 100 um+" "res, 100 um+"]
  set cap_fit [layer_fit 0 0]
  set res_fit [layer_fit 1 0]
  set long_cap_fit [layer_fit 0 100]
  set long_res_fit [layer_fit 1 100]
  foreach layer $layers {
    puts [format "%-12s %12.1f %14.5f %14.4f %14.5f %14.4f" $layer [expr {[lindex [dict get $cap_fit $layer] 0] / 1e3}] \
      [lindex [dict get $cap_fit $layer] 1] [lindex [dict get $res_fit $layer] 1] \
      [lindex [dict get $long_cap_fit $layer] 1] [lindex [dict get $long_res_fit $layer] 1]]
  }
}
puts ""
puts "Spread on heavy nets (estimated load 100 fF and up), extraction over estimate"
puts "The margin is what an estimate at that quantile needs to keep the extracted net within its limit."
puts [format "%-34s %7s %8s %8s %8s %8s %8s %8s" quantity nets median p90 p95 p99 max "p95 margin"]
foreach source {placement routing} {
  if {![dict exists $results $source]} {
    continue
  }
  set totals [set $source]
  set cap_ratios {}
  set slew_ratios {}
  dict for {net pins} $heavy_pins {
    set estimated [load $totals $net]
    if {$estimated < 100.0} {
      continue
    }
    lappend cap_ratios [expr {[load $extraction $net] / $estimated}]
    set estimated [dict get $results $source slews $net]
    if {$estimated > 0} {
      lappend slew_ratios [expr {[dict get $results extraction slews $net] / $estimated}]
    }
  }
  foreach {label values} [list "$source, driver load" $cap_ratios "$source, worst slew on the net" $slew_ratios] {
    puts [format "%-34s %7d %8.3f %8.3f %8.3f %8.3f %8.3f %7.0f%%" $label [llength $values] [percentile $values 0.5] \
      [percentile $values 0.9] [percentile $values 0.95] [percentile $values 0.99] [percentile $values 1.0] \
      [expr {[percentile $values 0.95] > 0 ? max(0.0, 100.0 * (1.0 - 1.0 / [percentile $values 0.95])) : 0.0}]]
  }
}
set long_ratios {}
set macro_ratios {}
set macro_caps {}
foreach net $long_nets {
  if {![dict exists $routed $net]} {
    continue
  }
  set ratio [expr {[dict get $routed $net] / [dict get $steiner $net]}]
  lappend long_ratios $ratio
  if {[dict get $is_macro_net $net]} {
    lappend macro_ratios $ratio
    lappend macro_caps [expr {[value $extraction $net 0] / [dict get $steiner $net]}]
  }
}
puts [format "%-34s %7d %8.3f %8.3f %8.3f %8.3f" "routed/Steiner, 300 um and up" [llength $long_ratios] \
  [percentile $long_ratios 0.5] [percentile $long_ratios 0.9] [percentile $long_ratios 0.95] [percentile $long_ratios 1.0]]
puts [format "%-34s %7d %8.3f %8.3f %8.3f %8.3f" "  of them into macros" [llength $macro_ratios] \
  [percentile $macro_ratios 0.5] [percentile $macro_ratios 0.9] [percentile $macro_ratios 0.95] [percentile $macro_ratios 1.0]]
puts [format "%-34s %7d %8.4f %8.4f %8.4f %8.4f" "  ext fF per Steiner um, macros" [llength $macro_caps] \
  [percentile $macro_caps 0.5] [percentile $macro_caps 0.9] [percentile $macro_caps 0.95] [percentile $macro_caps 1.0]]
puts [format "%-34s %.0f um" "resizer's own max wire length" $resizer_length]
puts ""
puts "Sample nets (wire only)"
puts [format "%-40s %-7s %5s %9s %9s %9s %9s %9s %9s %9s %9s %9s" net class pins "Stn um" "route um" \
  "plc fF" "grt fF" "ext fF" "plc ohm" "grt ohm" "ext ohm" "ext/plc C"]
foreach net $sample_names {
  set cap_ext [value $extraction $net 0]
  set cap_pl [value $placement $net 0]
  puts [format "%-40s %-7s %5d %9.1f %9s %9.1f %9s %9.1f %9.0f %9s %9.0f %9s" $net [length_class $net] \
    [dict get $pin_count $net] [dict get $steiner $net] \
    [expr {[dict exists $routed $net] ? [format %.1f [dict get $routed $net]] : "-"}] $cap_pl \
    [expr {$has_guides ? [format %.1f [value $routing $net 0]] : "-"}] $cap_ext [value $placement $net 1] \
    [expr {$has_guides ? [format %.0f [value $routing $net 1]] : "-"}] [value $extraction $net 1] \
    [expr {$cap_pl > 0 ? [format %.2f [expr {$cap_ext / $cap_pl}]] : "-"}]]
}
puts "sample: $sample_names"
puts ""
puts "clk_core taps, mean (min to max) register clock arrival without derates (ns)"
puts [format "%-16s %6s %24s %24s %24s" tap sinks placement "global route" extraction]
foreach tap $taps {
  set row [format "%-16s %6d" $tap [lindex [dict get $latencies extraction $tap] 0]]
  foreach source {placement routing extraction} {
    if {[dict exists $latencies $source]} {
      lassign [dict get $latencies $source $tap] count mean low high
      append row [format " %24s" [format "%.3f (%.3f-%.3f)" $mean $low $high]]
    } else {
      append row [format " %24s" "no guides"]
    }
  }
  puts $row
}
puts $rule
file delete -force $work
progress "done"
