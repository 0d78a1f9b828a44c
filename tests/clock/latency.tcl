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
# Nominal latencies between 2.105 and 2.571 ns keep every sink inside 2.0 to
# 2.7 ns with the 5% early and late derates.
set window {2.0 2.7}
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

# Load the slow corner and the database
if {![file readable $database]} {
  fail "cannot read $database"
  finish
}
if {[catch {
  read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc flow/fsa/func.sdc
  set_propagated_clock [all_clocks]
  if {[file readable $spef]} {
    puts "latency: parasitics from $spef"
    read_spef $spef
  } else {
    puts "latency: parasitics estimated from placement"
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
} message]} {
  fail "cannot load the design: $message"
  finish
}
puts "latency: $database, slow corner"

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

# Measure derated arrivals, then nominal ones with the derates taken off
set clocks {clk_core clk_cfg clk_in clk_nand}
set sinks [dict create]
foreach clock $clocks {
  dict set sinks $clock [sinks_of $clock]
  if {[llength [dict get $sinks $clock]] == 0} {
    fail "$clock has no sinks"
    finish
  }
}
set early [dict create]
set late [dict create]
foreach pin [dict get $sinks clk_core] {
  dict set early [get_full_name $pin] [get_property $pin arrival_min_rise]
  dict set late [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set nominal [dict create]
foreach clock $clocks {
  foreach pin [dict get $sinks $clock] {
    dict set nominal $clock [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}

# Check every clk_core sink inside the window
lassign $window low_limit high_limit
set outside 0
set lowest ""
set highest ""
foreach pin [dict get $sinks clk_core] {
  set name [get_full_name $pin]
  set minimum [dict get $early $name]
  set maximum [dict get $late $name]
  if {$lowest eq "" || $minimum < [lindex $lowest 0]} {
    set lowest [list $minimum $name]
  }
  if {$highest eq "" || $maximum > [lindex $highest 0]} {
    set highest [list $maximum $name]
  }
  if {$minimum < $low_limit || $maximum > $high_limit} {
    incr outside
    if {$outside <= 10} {
      fail [format "clk_core sink %s at %.3f to %.3f ns, outside %.1f to %.1f ns" $name $minimum $maximum $low_limit $high_limit]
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
  dict lappend groups [group_of $pin] [list $name [dict get $nominal clk_core $name]]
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
  set values [dict values [dict get $nominal $clock]]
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

finish
