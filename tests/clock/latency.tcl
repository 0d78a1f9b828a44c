# Clock latency and skew schedule check

set results build/flow/results/ihp-sg13g2/fsa/base
set database $results/6_final.odb
if {[info exists ::env(FSA_ODB)]} {
  set database $::env(FSA_ODB)
}
set spef [file rootname $database].spef
if {[info exists ::env(FSA_SPEF)]} {
  set spef $::env(FSA_SPEF)
}
set fast_spef [file rootname $database].fast.spef
if {[info exists ::env(FSA_SPEF_FAST)]} {
  set fast_spef $::env(FSA_SPEF_FAST)
}
set table ""
if {[info exists ::env(FSA_TABLE)]} {
  set table $::env(FSA_TABLE)
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "latency: FAIL $message"
}

proc finish {} {
  global failures
  puts "latency: [expr {$failures ? "$failures failed" : "all passed"}]"
  exit [expr {$failures ? 1 : 0}]
}

# Window, centre and schedule
# The specification's window is 2.0 to 2.7 ns. Every sink must stay 0.05 ns
# inside it with the 5% early and late derates, which leaves the chip's tree
# that much to spread either way. Nominal latencies between 2.159 and 2.524 ns
# keep to it.
set window {2.05 2.65}
set centre 2.35
set centre_tolerance 0.05
set core_skew 0.6
set other_skew 0.5
set cfg_balance 0.3
set offset_tolerance 0.15
set schedule {
  macro_pins -0.12
  read_data 0.10
}

# Load both corners and the database
# Only the slow corner is checked. The fast corner is reported for the chip's
# clock tree, and the kit's fast SRAM models are characterized at -55 C. The
# cells are read from the flow's platform, as sign-off reads them.
foreach file [list $database $fast_spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
    finish
  }
}

# Refuse parasitics older than the database
# An extraction is always written after its database, so an older one belongs
# to an earlier layout.
foreach file [list $spef $fast_spef] {
  if {[file readable $file] && [file mtime $file] < [file mtime $database]} {
    fail "$file is older than $database"
    finish
  }
}
if {[catch {
  define_corners slow fast
  read_liberty -corner slow $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -corner slow $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $pdk/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(FSA_FUNC_SDC)] ? $::env(FSA_FUNC_SDC) : "flow/fsa/func.sdc"}]
  set_propagated_clock [all_clocks]
  if {[file readable $spef]} {
    set slow_parasitics $spef
    puts "latency: slow parasitics from $spef"
    read_spef -corner slow $spef
  } else {
    set slow_parasitics "estimated from placement"
    puts "latency: slow parasitics estimated from placement"
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
  puts "latency: fast parasitics from $fast_spef"
  read_spef -corner fast $fast_spef
} message]} {
  fail "cannot load the design: $message"
  finish
}
puts "latency: $database, slow corner checked, fast corner reported"

# Collect the sinks of each clock
# Sinks are register clock pins and the macros' clock pins.
proc sinks_of {clock} {
  set pins [all_registers -clock $clock -edge_triggered -clock_pins]
  foreach inst [get_cells -filter "is_memory==1" *] {
    foreach pin [get_pins -of_objects $inst] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^([AB]_)?CLK$} $name] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
        lappend pins $pin
      }
    }
  }
  set unique [dict create]
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

proc group_of {pin} {
  set inst [get_name [get_cells -of_objects $pin]]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    return macro_pins
  }
  if {[string match {u_parity[01].prd_data*} $inst] || [string match {u_page_buffer.read_data_slot*} $inst]} {
    return read_data
  }
  return unscheduled
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $low $high [expr {$sum / [llength $values]}]]
}

# Take a sink's rising clock arrival at one corner
# The arrival properties of a pin give the extreme over both corners, so the
# paths at the pin are read one by one and kept by their tag's corner.
proc arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> tag_corner] || $tag_corner ne $corner} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no $side arrival at [get_full_name $pin] at the $corner corner"
  }
  return $found
}

# Measure derated arrivals, then nominal ones with the derates taken off
set clocks {clk_core clk_cfg clk_in clk_nand}
set corners {slow fast}
set sinks [dict create]
foreach clock $clocks {
  dict set sinks $clock [sinks_of $clock]
  if {[llength [dict get $sinks $clock]] == 0} {
    fail "$clock has no sinks"
    finish
  }
}
puts "latency: measuring [llength [concat {*}[dict values $sinks]]] sinks at both corners"
set early [dict create]
set late [dict create]
set nominal [dict create]
if {[catch {
  sta::find_timing
  foreach corner $corners {
    foreach clock $clocks {
      foreach pin [dict get $sinks $clock] {
        dict set early $corner [get_full_name $pin] [arrival $pin $corner min]
        dict set late $corner [get_full_name $pin] [arrival $pin $corner max]
      }
    }
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::find_timing
  foreach corner $corners {
    foreach clock $clocks {
      foreach pin [dict get $sinks $clock] {
        dict set nominal $corner $clock [get_full_name $pin] [arrival $pin $corner max]
      }
    }
  }
} message]} {
  fail "cannot measure the clock arrivals: $message"
  finish
}

# Check every clk_core sink inside the window
lassign $window low_limit high_limit
set outside 0
set lowest ""
set highest ""
foreach pin [dict get $sinks clk_core] {
  set name [get_full_name $pin]
  set minimum [dict get $early slow $name]
  set maximum [dict get $late slow $name]
  if {$lowest eq "" || $minimum < [lindex $lowest 0]} {
    set lowest [list $minimum $name]
  }
  if {$highest eq "" || $maximum > [lindex $highest 0]} {
    set highest [list $maximum $name]
  }
  if {$minimum < $low_limit || $maximum > $high_limit} {
    incr outside
    if {$outside <= 10} {
      fail [format "clk_core sink %s at %.3f to %.3f ns, outside %.2f to %.2f ns" $name $minimum $maximum $low_limit $high_limit]
    }
  }
}
puts [format "latency: clk_core %d sinks, early minimum %.3f ns (%s), late maximum %.3f ns (%s)" \
  [llength [dict get $sinks clk_core]] {*}$lowest {*}$highest]
if {$outside} {
  fail "$outside clk_core sinks outside $low_limit to $high_limit ns"
}

# Check the unscheduled clk_core sinks' centre and skew
set groups [dict create unscheduled {} macro_pins {} read_data {}]
foreach pin [dict get $sinks clk_core] {
  set name [get_full_name $pin]
  dict lappend groups [group_of $pin] [list $name [dict get $nominal slow clk_core $name]]
}
set unscheduled [lmap item [dict get $groups unscheduled] {lindex $item 1}]
lassign [stats $unscheduled] low high core_mean
puts [format "latency: clk_core unscheduled %d sinks, nominal %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  [llength $unscheduled] $low $high $core_mean [expr {$high - $low}]]
if {$high - $low > $core_skew} {
  fail [format "clk_core unscheduled skew %.3f ns over %.1f ns" [expr {$high - $low}] $core_skew]
}
if {abs($core_mean - $centre) > $centre_tolerance} {
  fail [format "clk_core unscheduled mean %.3f ns is not centred on %.2f ns" $core_mean $centre]
}

# Check each scheduled group against its offset
dict for {group offset} $schedule {
  set members [dict get $groups $group]
  if {[llength $members] == 0} {
    fail "scheduled group $group has no sinks"
    continue
  }
  set offsets [lmap item $members {expr {[lindex $item 1] - $core_mean}}]
  lassign [stats $offsets] low high mean
  puts [format "latency: %-10s %3d sinks, offset %+.3f ns (%+.3f to %+.3f), scheduled %+.2f ns" \
    $group [llength $members] $mean $low $high $offset]
  set missed 0
  foreach item $members realized $offsets {
    if {abs($realized - $offset) > $offset_tolerance} {
      incr missed
      if {$missed <= 5} {
        fail [format "%s %s realized %+.3f ns, scheduled %+.2f ns" $group [lindex $item 0] $realized $offset]
      }
    }
  }
  if {$missed} {
    fail "$missed of [llength $members] sinks in $group miss their offset by more than $offset_tolerance ns"
  }
}

# Check the other clocks' skew, and clk_cfg against the clk_core mean
foreach clock {clk_cfg clk_in clk_nand} {
  set values [dict values [dict get $nominal slow $clock]]
  lassign [stats $values] low high mean
  puts [format "latency: %-8s %4d sinks, nominal %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock [llength $values] $low $high $mean [expr {$high - $low}]]
  if {$high - $low > $other_skew} {
    fail [format "%s skew %.3f ns over %.1f ns" $clock [expr {$high - $low}] $other_skew]
  }
  if {$clock eq "clk_cfg" && abs($mean - $core_mean) > $cfg_balance} {
    fail [format "clk_cfg mean %.3f ns is %.3f ns from the clk_core mean" $mean [expr {$mean - $core_mean}]]
  }
}

# List the schedule's rows
# Each row is a clock, a group, a pin or the group's name, its scheduled
# offset and its pins. The read-data row of one pin is the register with the
# latest derated arrival at slow. Offsets count from the unscheduled mean of
# the same corner.
set names [dict create]
foreach pin [dict get $sinks clk_core] {
  dict lappend names [group_of $pin] [get_full_name $pin]
}
set latest ""
foreach name [dict get $names read_data] {
  if {$latest eq "" || [dict get $late slow $name] > [dict get $late slow $latest]} {
    set latest $name
  }
}
set rows {}
foreach name [lsort -dictionary [dict get $names macro_pins]] {
  lappend rows [list clk_core macro_pins $name [dict get $schedule macro_pins] [list $name]]
}
lappend rows [list clk_core macro_pins macro_pins [dict get $schedule macro_pins] [dict get $names macro_pins]]
lappend rows [list clk_core read_data read_data [dict get $schedule read_data] [dict get $names read_data]]
lappend rows [list clk_core read_data $latest [dict get $schedule read_data] [list $latest]]
lappend rows [list clk_core unscheduled unscheduled 0 [dict get $names unscheduled]]
lappend rows [list clk_cfg all all 0 [dict keys [dict get $nominal slow clk_cfg]]]
foreach clock {clk_in clk_nand} {
  lappend rows [list $clock all all "" [dict keys [dict get $nominal slow $clock]]]
}

# Measure each row at both corners
proc mean_of {corner clock members} {
  lindex [stats [lmap name $members {dict get $::nominal $corner $clock $name}]] 2
}

set reference [dict create]
foreach corner $corners {
  dict set reference $corner [mean_of $corner clk_core [dict get $names unscheduled]]
}
set figures {}
foreach row $rows {
  lassign $row clock group sink scheduled members
  set measured [dict create]
  foreach corner $corners {
    set latency [mean_of $corner $clock $members]
    set realized ""
    if {$scheduled ne ""} {
      set realized [expr {$latency - [dict get $reference $corner]}]
    }
    set minimum [tcl::mathfunc::min {*}[lmap name $members {dict get $early $corner $name}]]
    set maximum [tcl::mathfunc::max {*}[lmap name $members {dict get $late $corner $name}]]
    dict set measured $corner [list $realized $latency $minimum $maximum]
  }
  lappend figures [list $clock $group $sink [llength $members] $scheduled $measured]
}

# Report every row at each corner
proc number {value form {empty -}} {
  if {$value eq ""} {
    return $empty
  }
  return [format $form $value]
}

foreach corner $corners {
  foreach figure $figures {
    lassign $figure clock group sink count scheduled measured
    lassign [dict get $measured $corner] realized latency minimum maximum
    puts [format "latency: %-4s %-8s %-11s %-46s %4d %-5s offset %6s ns for %5s, latency %.3f ns, derated %.3f to %.3f ns" \
      $corner $clock $group $sink $count [expr {$count == 1 ? "sink," : "sinks,"}] \
      [number $realized %+.3f] [number $scheduled %+.2f] $latency $minimum $maximum]
  }
}

# Write the table
# Paths under the working folder are written relative to it, so that the
# table reads the same from any checkout.
proc relative {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

if {$table ne ""} {
  if {[catch {
    set channel [open $table w]
    puts $channel "# Generated by tests/clock/latency.tcl from [relative $database]. Do not edit by hand."
    puts $channel "# Parasitics: slow [relative $slow_parasitics], fast [relative $fast_spef]. Slow is 1.08 V and 125 C, fast 1.32 V and -40 C with the SRAM models of -55 C."
    puts $channel "# Offsets count from the unscheduled clk_core mean of the same corner. Times in ns."
    puts $channel "# The read_data row of one pin is the read-data register with the latest derated arrival at slow."
    puts $channel [join {clock group sink sinks scheduled_offset realized_offset_slow latency_slow early_min_slow late_max_slow realized_offset_fast latency_fast} \t]
    foreach figure $figures {
      lassign $figure clock group sink count scheduled measured
      lassign [dict get $measured slow] slow_offset slow_latency slow_minimum slow_maximum
      lassign [dict get $measured fast] fast_offset fast_latency
      set fields [list $clock $group $sink $count [number $scheduled %.2f ""]]
      foreach value [list $slow_offset $slow_latency $slow_minimum $slow_maximum $fast_offset $fast_latency] {
        lappend fields [number $value %.3f ""]
      }
      puts $channel [join $fields \t]
    }
    close $channel
  } message]} {
    fail "cannot write $table: $message"
  } else {
    puts "latency: table written to $table"
  }
}

finish
