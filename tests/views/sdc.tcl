# Standalone SDC check against the signed-off constraints

set check_name sdc
source [file join [file dirname [info script]] ports.tcl]

set views build/flow/views
if {[info exists ::env(FSA_VIEWS)]} {
  set views $::env(FSA_VIEWS)
}
set results build/flow/results/ihp-sg13g2/fsa/base
if {[info exists ::env(FSA_RESULTS)]} {
  set results $::env(FSA_RESULTS)
}
set corner slow
if {[info exists ::env(FSA_CORNER)]} {
  set corner $::env(FSA_CORNER)
}
set mode func
if {[info exists ::env(FSA_MODE)]} {
  set mode $::env(FSA_MODE)
}
set view_sdc $views/fsa_${mode}_$corner.sdc
if {[info exists ::env(FSA_SDC)]} {
  set view_sdc $::env(FSA_SDC)
}
set session view
if {[info exists ::env(FSA_SDC_SESSION)]} {
  set session $::env(FSA_SDC_SESSION)
}
set sdc_folder flow/fsa
if {[info exists ::env(FSA_SDC_DIR)]} {
  set sdc_folder $::env(FSA_SDC_DIR)
}
set original_sdc $sdc_folder/$mode.sdc
set spef $views/fsa_$corner.spef
set record [file join [file dirname $views] check_views sdc_${mode}_$corner.tcl]
set tolerance 0.001

# Take each endpoint's worst slack, and the totals
# An endpoint can end paths of several groups, so the least slack is kept.
proc measure {} {
  set figures [dict create \
    worst_setup [worst_slack -max] worst_hold [worst_slack -min] \
    setup_tns [total_negative_slack -max] hold_tns [total_negative_slack -min]]
  set endpoints [dict create]
  foreach side {max min} {
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set name [get_full_name [[$end vertex] pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
    dict set endpoints $side $slacks
  }
  return [list $figures $endpoints]
}

if {$session ni {original view}} {
  fail "unknown session '$session', give original or view"
  finish
}
if {![file readable $spef]} {
  fail "cannot read $spef"
  finish
}

# Time the original SDC as sign-off reads it
# This session runs in openroad on the routed database, so that the SDC's
# helper finds the macros there, as it does in sign-off.
if {$session eq "original"} {
  file delete -force $record
  set database $results/6_final.odb
  unset -nocomplain ::env(FSA_SCAN_EN_FREE)
  if {[catch {
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $original_sdc
    set_propagated_clock [all_clocks]
  } message]} {
    fail "cannot load $database with $original_sdc: $message"
    finish
  }
  puts "sdc: $original_sdc on $database with $spef, $corner corner"
  lassign [measure] figures endpoints
  dict for {name value} $figures {
    puts [format "sdc: original %-11s %s ns" $name [ns $value]]
  }
  puts "sdc: original [dict size [dict get $endpoints max]] setup and [dict size [dict get $endpoints min]] hold endpoints"
  file mkdir [file dirname $record]
  set file [open $record w]
  puts $file [list set original_mode $mode]
  puts $file [list set original_corner $corner]
  puts $file [list set original_figures $figures]
  puts $file [list set original_endpoints $endpoints]
  close $file
  puts "sdc: wrote $record"
  finish
}

# Read the figures of the original SDC
if {![file readable $record]} {
  fail "no original timing for $mode at the $corner corner ($record): run this check with FSA_SDC_SESSION=original first"
  finish
}
source $record
if {$original_mode ne $mode || $original_corner ne $corner} {
  fail "$record holds $original_mode at the $original_corner corner"
  finish
}

# Load the delivered netlist, parasitics and SDC
# Nothing but the SDC constrains this session, so the clocks are propagated
# only if the view says so.
if {![file readable $view_sdc]} {
  fail "cannot read $view_sdc"
  finish
}
set file [open $view_sdc]
set text [read $file]
close $file
if {[regexp -line {^[ \t]*source[ \t].*$} $text line]} {
  fail "$view_sdc sources another file ($line)"
}
if {[catch {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_verilog $views/fsa.v
  link_design fsa
  read_spef $spef
} message]} {
  fail "cannot load $views/fsa.v: $message"
  finish
}

# Keep the reader's messages, to fail on any warning
sta::redirect_string_begin
set read_failed [catch {read_sdc $view_sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$read_failed} {
  fail "$view_sdc does not read: $message"
  finish
}
foreach line [split $output "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "$view_sdc: $line"
  }
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "$view_sdc brought in the sign-off helper"
}
if {$failures} {
  finish
}
puts "sdc: $view_sdc on $views/fsa.v with $spef, $corner corner"

# Compare the totals
lassign [measure] figures endpoints
puts [format "sdc: %-11s %9s %9s" figure original view]
dict for {name value} $figures {
  set original [dict get $original_figures $name]
  puts [format "sdc: %-11s %9s %9s" $name [ns $original] [ns $value]]
  if {![string is double -strict $value] || ![string is double -strict $original]} {
    fail "$name is $value, originally $original"
  } elseif {abs($value - $original) > $tolerance} {
    fail [format "%s differs by %.4f ns" $name [expr {$value - $original}]]
  }
}

# Compare every endpoint
# A port budget left out of the view can leave the totals as they were, so
# each endpoint's slack is compared too.
foreach side {max min} check {setup hold} {
  set before [dict get $original_endpoints $side]
  set after [dict get $endpoints $side]
  set largest 0.0
  set differing {}
  set missing {}
  dict for {name slack} $before {
    if {![dict exists $after $name]} {
      lappend missing $name
      continue
    }
    set difference [expr {abs([dict get $after $name] - $slack)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend differing [format "%s %.4f ns" $name [expr {[dict get $after $name] - $slack}]]
    }
  }
  set extra {}
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      lappend extra $name
    }
  }
  puts [format "sdc: %s %d endpoints, largest difference %.4f ns" $check [dict size $before] $largest]
  if {[llength $missing]} {
    fail "[llength $missing] $check endpoints are not timed by the view, [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail "[llength $extra] $check endpoints are timed only by the view, [lrange $extra 0 4]"
  }
  if {[llength $differing]} {
    fail "[llength $differing] $check endpoints differ by more than $tolerance ns, [join [lrange $differing 0 4] {, }]"
  }
}
finish
