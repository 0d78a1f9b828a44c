# Cell count by unit and class

proc fail {message} {
  puts "cell_count: FAIL $message"
  exit 1
}

# Read the database
if {![info exists ::env(FSA_ODB)]} {
  fail "FSA_ODB is not set"
}
set database $::env(FSA_ODB)
if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts "cell_count: read $database"

# Inserted cells are told apart by the names that the flow gives them.
# Synthesis names its own cells _N_, and every RTL instance starts with u_.
proc flow_name {name} {
  return [expr {![string match u_* $name] && ![regexp {^_\d+_$} $name]}]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc cell_class {inst master} {
  set name [$inst getName]
  set cell [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return macros
  }
  if {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_\d+$} $cell]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" || [string match TAP_* $name]} {
    return taps
  }
  if {$type eq "CORE_ANTENNACELL"} {
    return antenna
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} $cell]} {
    return ties
  }
  if {[regexp {^sg13g2_(s?dfrbpq?|sdfbbp|dll?rq?|dlhr?q?)_\d+$} $cell]} {
    return flops
  }
  if {[regexp {^sg13g2_s?lgcp_\d+$} $cell]} {
    return "clock gates"
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_\d+$} $cell]} {
    if {![flow_name $name]} {
      return "buffers and inverters"
    }
    if {[string match hold* $name] || [string match *_hold* $name]} {
      return hold
    }
    if {[regexp {^(clkbuf_|clkload|clk_|delaybuf)|_trim|_delay} $name] || [drives_clock $inst]} {
      return "clock tree"
    }
    return "buffers and inverters"
  }
  if {[regexp {^sg13g2_((n?and|n?or|xn?or)\d+b?|a\d+o?i?|o\d+a?i?|mux\d+)_\d+$} $cell]} {
    return logic
  }
  return ""
}

# Name each flow-inserted row after its class
set flow_rows {
  "clock tree" "clock tree"
  hold "hold buffers"
  "buffers and inverters" "repair buffers"
  ties ties
  antenna "antenna diodes"
  taps taps
  fill fill
}

proc name_unit {name} {
  if {![regexp {^(u_[^./]+)} $name -> unit]} {
    return ""
  }
  if {[string match u_reset_* $unit]} {
    return u_reset_*
  }
  return $unit
}

# Classify every instance
set unclassified {}
set unit {}
set class {}
set area {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set kind [cell_class $inst $master]
  if {$kind eq ""} {
    lappend unclassified "$name ([$master getName])"
    set kind unclassified
  }
  dict set class $inst $kind
  dict set area $inst [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind eq "ties" || [flow_name $name] && [dict exists $flow_rows $kind]} {
    dict set unit $inst [dict get $flow_rows $kind]
  } elseif {[set found [name_unit $name]] ne ""} {
    dict set unit $inst $found
  } else {
    lappend unnamed $inst
  }
}
puts "cell_count: [dict size $class] instances, [llength $unnamed] without a unit in their name"

# Give an unnamed cell the unit of the net that it drives, where that net
# kept its RTL name
set named [dict create]
dict for {inst found} $unit {
  if {[string match u_* $found] && [dict get $class $inst] ne "ties"} {
    dict set named $inst $found
  }
}
foreach inst $unnamed {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set found [name_unit [[$iterm getNet] getName]]
    if {$found ne ""} {
      dict set named $inst $found
      dict set unit $inst $found
      break
    }
  }
}

# Walk the signal nets only, and let inserted buffers pass a unit on while
# they keep their own row
proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}

proc passes {inst} {
  global class named
  if {[dict exists $named $inst]} {
    return 0
  }
  set name [$inst getName]
  return [expr {[regexp {^_\d+_$} $name] || [flow_name $name] && [dict get $class $inst] in {"buffers and inverters" hold}}]
}

# Find the one unit whose registers, macros or named nets feed a cell, or
# mixed where several do
proc source_unit {inst} {
  global named sources
  if {[dict exists $sources $inst]} {
    return [dict get $sources $inst]
  }
  dict set sources $inst ""
  set result ""
  foreach source [drivers $inst] {
    if {[dict exists $named $source]} {
      set found [dict get $named $source]
    } elseif {[passes $source]} {
      set found [source_unit $source]
    } else {
      continue
    }
    if {$found eq "" || $found eq $result} continue
    if {$result eq "" && $found ne "mixed"} {
      set result $found
    } else {
      set result mixed
      break
    }
  }
  dict set sources $inst $result
  return $result
}

# Find the nearest unit that each cell feeds, from the registers backwards
set sinks [dict create]
set queue [dict keys $named]
foreach inst $queue {
  dict set sinks $inst [dict get $named $inst]
}
set position 0
while {$position < [llength $queue]} {
  set inst [lindex $queue $position]
  incr position
  foreach source [drivers $inst] {
    if {[dict exists $sinks $source] || ![passes $source]} continue
    dict set sinks $source [dict get $sinks $inst]
    lappend queue $source
  }
}

# Take the feeding unit where there is one, else the unit fed
set sources [dict create]
set by_source 0
set by_sink 0
set left 0
foreach inst $unnamed {
  if {[dict exists $unit $inst]} {
    incr by_source
    continue
  }
  set found [source_unit $inst]
  if {$found ni {"" mixed}} {
    dict set unit $inst $found
    incr by_source
  } elseif {[dict exists $sinks $inst]} {
    dict set unit $inst [dict get $sinks $inst]
    incr by_sink
  } else {
    dict set unit $inst "top level"
    incr left
  }
}
puts "cell_count: unnamed cells given the unit that feeds them $by_source, the unit that they feed $by_sink, none $left"

# Sum by unit and by class, macros apart
proc lookup {sums key} {
  if {[dict exists $sums $key]} {
    return [dict get $sums $key]
  }
  return 0
}

set classes {logic flops "buffers and inverters" "clock gates" "clock tree" hold ties taps antenna fill macros unclassified}
set unit_count [dict create]
set unit_area [dict create]
set unit_class [dict create]
set class_count [dict create]
set class_area [dict create]
dict for {inst kind} $class {
  set row [dict get $unit $inst]
  set cell_area [dict get $area $inst]
  dict incr unit_class "$row|$kind"
  dict incr class_count $kind
  dict set class_area $kind [expr {[lookup $class_area $kind] + $cell_area}]
  if {$kind ne "macros"} {
    dict incr unit_count $row
    dict set unit_area $row [expr {[lookup $unit_area $row] + $cell_area}]
  }
}

# Print the unit table
set unit_order {u_ingest u_fill u_page_buffer u_parity0 u_parity1 u_drain u_bch_encoder
  u_channel0 u_channel1 u_stripe_seq u_config u_reset_* "top level"}
foreach row [lsort [dict keys $unit_count]] {
  if {$row ni $unit_order && $row ni [dict values $flow_rows]} {
    lappend unit_order $row
  }
}
lappend unit_order {*}[dict values $flow_rows]
set line [string repeat - 96]
set row_format "%-16s %8d %12.0f %8d %8d %8d %8d %8d"
puts ""
puts "Standard cells by unit, with the macros of each unit apart"
puts [format "%-16s %8s %12s %8s %8s %8s %8s %8s" Unit Cells "Area (um2)" Logic Flops Buf/inv Other Macros]
puts $line
set total_count 0
set total_area 0.0
foreach row $unit_order {
  if {![dict exists $unit_count $row]} continue
  set cells [dict get $unit_count $row]
  set cell_area [dict get $unit_area $row]
  set columns {}
  set shown 0
  foreach kind {logic flops "buffers and inverters"} {
    set number [lookup $unit_class "$row|$kind"]
    lappend columns $number
    incr shown $number
  }
  lappend columns [expr {$cells - $shown}] [lookup $unit_class "$row|macros"]
  puts [format $row_format $row $cells $cell_area {*}$columns]
  if {$row ne "fill"} {
    incr total_count $cells
    set total_area [expr {$total_area + $cell_area}]
  }
}
puts $line
puts [format "%-16s %8d %12.0f" "without fill" $total_count $total_area]

# Print the class table
set standard_count 0
set standard_area 0.0
dict for {kind number} $class_count {
  if {$kind ni {fill macros}} {
    incr standard_count $number
    set standard_area [expr {$standard_area + [dict get $class_area $kind]}]
  }
}
puts ""
puts [format "%-24s %8s %12s %10s" Class Cells "Area (um2)" "Share (%)"]
puts $line
foreach kind $classes {
  if {![dict exists $class_count $kind]} continue
  set share ""
  if {$kind ni {fill macros}} {
    set share [format %.2f [expr {100.0 * [dict get $class_area $kind] / $standard_area}]]
  }
  puts [format "%-24s %8d %12.0f %10s" $kind [dict get $class_count $kind] [dict get $class_area $kind] $share]
}
puts $line
puts [format "%-24s %8d %12.0f" "standard cells" $standard_count $standard_area]
puts [format "%-24s %8d %12.0f" "all instances" [dict size $class] [::tcl::mathop::+ {*}[dict values $area]]]
puts ""
puts "cell_count: $standard_count standard cells (fill and macros left out), [format %.0f $standard_area] um2"

if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] cells fall in no class, such as [join [lrange $unclassified 0 4] {, }]"
}
puts "cell_count: PASS every cell has a class"
