# Placed database checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  lappend failures $message
}

# Run a command and return its printed warnings and errors
proc warnings_of {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR) } $line] || [regexp {^(Warning|Error):} $line]} {
      lappend found [string trim $line]
    }
  }
  if {$failed} {
    lappend found "error: $message"
  }
  return $found
}

# Read the mode's constraints and find names that match nothing
# One session holds one mode, so the make target runs this once for each.
set mode $::env(FSA_MODE)
set sdc $::env(FSA_[string toupper $mode]_SDC)
puts "check: reading $mode constraints [file tail $sdc]"
foreach line [warnings_of {read_sdc $sdc}] {
  fail "$mode constraints: $line"
}

# Find unconstrained endpoints, loops and unclocked registers
# Reset ports carry a set_max_delay in place of an input delay, so they are
# the only inputs allowed to go without one.
puts "check: check_setup in $mode mode"
utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set listing ""
foreach line [split $report "\n"] {
  if {[regexp {^(Warning|\[WARNING)} $line]} {
    set listing [expr {[regexp {missing set_input_delay} $line] ? "inputs" : ""}]
    if {$listing eq ""} {
      fail "$mode setup: [string trim $line]"
    }
  } elseif {$listing eq "inputs" && [regexp {^\s+(\S+)$} $line -> port] && ![string match rst_*_n $port]} {
    fail "$mode setup: input $port has no input delay"
  }
}

# Check every macro is placed legally
puts "check: macros"
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [$first getId] > [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
foreach line [warnings_of {check_placement -verbose}] {
  fail "placement: $line"
}

# Check every supply pin is on a supply net
puts "check: supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  foreach line [warnings_of {check_power_grid -net $net}] {
    fail "grid $net: $line"
  }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures"
  exit 1
}
close [open $::env(LOG_DIR)/check_placed_$mode.pass w]
puts "check: placed database passes in $mode mode"
