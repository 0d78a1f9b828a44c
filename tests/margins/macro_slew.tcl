# Macro input transition margin

set results build/flow/results/ihp-sg13g2/fsa/base
set database $results/6_final.odb
if {[info exists ::env(FSA_ODB)]} {
  set database $::env(FSA_ODB)
}
set corner $::env(FSA_CORNER)
set spef $::env(FSA_SPEF)
set share 0.9
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}

proc finish {failures} {
  puts "macro_slew: [expr {$failures ? "FAIL" : "PASS"}]"
  exit [expr {$failures ? 1 : 0}]
}

# Corner files
# The SRAM views at the fast corner are characterized at -55 C, as sign-off
# reads them.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  puts "macro_slew: unknown corner $corner"
  finish 1
}
lassign [dict get $views $corner] cells macro_corner
foreach file [list $database $spef] {
  if {![file readable $file]} {
    puts "macro_slew: cannot read $file"
    finish 1
  }
}

# Read each macro's transition limit from its Liberty
# The tightest limit in the file is taken for every input pin of the macro.
set limits [dict create]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  set file $pdk/sg13g2_sram/lib/${macro}_${macro_corner}.lib
  set channel [open $file]
  set values [regexp -all -inline {\smax_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $channel]]
  close $channel
  set values [lmap {match value} $values {set value}]
  if {![llength $values]} {
    puts "macro_slew: no max_transition in $file"
    finish 1
  }
  dict set limits $macro [tcl::mathfunc::min {*}$values]
  puts "macro_slew: $macro limit [dict get $limits $macro] ns at $corner"
}

# Load the corner
if {[catch {
  read_liberty $flow_home/platforms/ihp-sg13g2/lib/$cells.lib
  foreach macro [dict keys $limits] {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_${macro_corner}.lib
  }
  read_db $database
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(FSA_FUNC_SDC)] ? $::env(FSA_FUNC_SDC) : "flow/fsa/func.sdc"}]
  set_propagated_clock [all_clocks]
  read_spef $spef
} message]} {
  puts "macro_slew: cannot load the design: $message"
  finish 1
}
puts "macro_slew: $database with $spef"

# Check every macro input against its share of the limit
set failures 0
set checked 0
set worst ""
foreach inst [get_cells -filter "is_memory==1" *] {
  set limit [dict get $limits [get_property $inst ref_name]]
  set bound [expr {$share * $limit}]
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr checked
    set ratio [expr {$slew / $limit}]
    if {$worst eq "" || $ratio > [lindex $worst 0]} {
      set worst [list $ratio $slew $limit [get_full_name $pin]]
    }
    if {$slew > $bound} {
      incr failures
      if {$failures <= 20} {
        puts [format "macro_slew: FAIL %s %.3f ns for %.3f (%.0f%% of %.4f)" [get_full_name $pin] $slew $bound \
          [expr {100 * $share}] $limit]
      }
    }
  }
}
if {!$checked} {
  puts "macro_slew: no macro input has a transition"
  finish 1
}
lassign $worst ratio slew limit name
puts [format "macro_slew: %d macro inputs at %s, worst %s %.3f ns, %.1f%% of %.4f, %d over %.0f%%" \
  $checked $corner $name $slew [expr {100 * $ratio}] $limit $failures [expr {100 * $share}]]
finish $failures
